include = "signoff/obmc.limits.toml"
design = "design.json"

[files]
synth = "build/obmc/synth.v"
odb = "build/obmc/final.odb"
gds = "build/obmc/final.gds"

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
