`verilator_config
// Byte lane bits of the word registers, and NONSEQ against SEQ, do not matter to the slave
lint_off -rule UNUSEDSIGNAL -file "*rtl/obmc_regs.sv" -match "*ahb_haddr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/obmc_regs.sv" -match "*ahb_htrans*"
// Shared package constants that these two units do not use
lint_off -rule UNUSEDPARAM -file "*rtl/obmc_pkg.sv"
