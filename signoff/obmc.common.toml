# Design, modes, macros, scan, crossings and allowed netlist items, shared by both sign-off levels
design = "design.json"

[files]
synth = "build/obmc/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into 16 chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is sampled by the two-stage reset synchronizer and released on clk edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req*"]
reason = "configuration request from the core, synchronized on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_ack*"]
reason = "configuration acknowledge from the slave, synchronized on clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.g_reference*", "u_regs.stage_attr*"]
reason = "the configuration set is held behind CFG_READY and captured through a clock gate enabled by the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.stat_req*"]
reason = "status request from the slave, synchronized on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.stat_ack*"]
reason = "status acknowledge from the core, synchronized on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot*"]
reason = "the status snapshot is held while the acknowledge is up and captured through a clock gate enabled by the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.halt_request*"]
reason = "CTRL.halt, synchronized on clk by its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.halted*"]
reason = "STATUS.halted, synchronized on hclk by its own synchronizer"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout"]
reason = "the slave has no wait states, so HREADYOUT is high at all times, in reset too"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave always answers OKAY"

[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arlock"]
reason = "every read is one INCR burst of four 16-byte beats, never locked"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "the fill engine counts beats, so the last flag is not used"

[[allow]]
what = "constant_output"
names = [
    "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
]
reason = "every read is one 64-byte line, so the low six address bits are zero"

[[allow]]
what = "constant_output"
names = [
    "out_data[10]", "out_data[11]", "out_data[12]", "out_data[13]", "out_data[14]", "out_data[15]", "out_data[26]", "out_data[27]",
    "out_data[28]", "out_data[29]", "out_data[30]", "out_data[31]", "out_data[42]", "out_data[43]", "out_data[44]", "out_data[45]",
    "out_data[46]", "out_data[47]", "out_data[58]", "out_data[59]", "out_data[60]", "out_data[61]", "out_data[62]", "out_data[63]",
    "out_data[74]", "out_data[75]", "out_data[76]", "out_data[77]", "out_data[78]", "out_data[79]", "out_data[90]", "out_data[91]",
    "out_data[92]", "out_data[93]", "out_data[94]", "out_data[95]", "out_data[106]", "out_data[107]", "out_data[108]", "out_data[109]",
    "out_data[110]", "out_data[111]", "out_data[122]", "out_data[123]", "out_data[124]", "out_data[125]", "out_data[126]", "out_data[127]",
]
reason = "samples are 10-bit in 16-bit containers, and the upper six bits of each output container are zero"

[[allow]]
what = "unread_input"
names = [
    "axi_rdata[10]", "axi_rdata[11]", "axi_rdata[12]", "axi_rdata[13]", "axi_rdata[14]", "axi_rdata[15]", "axi_rdata[26]", "axi_rdata[27]",
    "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[30]", "axi_rdata[31]", "axi_rdata[42]", "axi_rdata[43]", "axi_rdata[44]", "axi_rdata[45]",
    "axi_rdata[46]", "axi_rdata[47]", "axi_rdata[58]", "axi_rdata[59]", "axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]", "axi_rdata[63]",
    "axi_rdata[74]", "axi_rdata[75]", "axi_rdata[76]", "axi_rdata[77]", "axi_rdata[78]", "axi_rdata[79]", "axi_rdata[90]", "axi_rdata[91]",
    "axi_rdata[92]", "axi_rdata[93]", "axi_rdata[94]", "axi_rdata[95]", "axi_rdata[106]", "axi_rdata[107]", "axi_rdata[108]", "axi_rdata[109]",
    "axi_rdata[110]", "axi_rdata[111]", "axi_rdata[122]", "axi_rdata[123]", "axi_rdata[124]", "axi_rdata[125]", "axi_rdata[126]", "axi_rdata[127]",
    "pred_data[10]", "pred_data[11]", "pred_data[12]", "pred_data[13]", "pred_data[14]", "pred_data[15]", "pred_data[26]", "pred_data[27]",
    "pred_data[28]", "pred_data[29]", "pred_data[30]", "pred_data[31]", "pred_data[42]", "pred_data[43]", "pred_data[44]", "pred_data[45]",
    "pred_data[46]", "pred_data[47]", "pred_data[58]", "pred_data[59]", "pred_data[60]", "pred_data[61]", "pred_data[62]", "pred_data[63]",
    "pred_data[74]", "pred_data[75]", "pred_data[76]", "pred_data[77]", "pred_data[78]", "pred_data[79]", "pred_data[90]", "pred_data[91]",
    "pred_data[92]", "pred_data[93]", "pred_data[94]", "pred_data[95]", "pred_data[106]", "pred_data[107]", "pred_data[108]", "pred_data[109]",
    "pred_data[110]", "pred_data[111]", "pred_data[122]", "pred_data[123]", "pred_data[124]", "pred_data[125]", "pred_data[126]", "pred_data[127]",
]
reason = "samples are 10-bit in 16-bit containers, and the upper six bits of each input container are ignored"

[[allow]]
what = "unread_input"
names = [
    "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]",
    "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]",
    "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]",
    "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]",
    "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]",
]
reason = "command bits 58 to 21 are reserved and ignored"

[[allow]]
what = "unread_input"
names = [
    "ahb_haddr[0]", "ahb_haddr[1]",
]
reason = "the registers are words, so the byte offset of the address is not decoded"

[[allow]]
what = "unread_input"
names = [
    "ahb_htrans[0]",
]
reason = "a transfer is taken on HTRANS[1], so NONSEQ and SEQ are handled alike"

[[allow]]
what = "unread_input"
names = [
    "axi_rresp[0]",
]
reason = "an error response is one with RRESP[1] set (SLVERR or DECERR); EXOKAY is never asked for and reads as OKAY"
