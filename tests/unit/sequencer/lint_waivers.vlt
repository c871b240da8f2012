`verilator_config
// The lookup miss answer is a hint only: every step looks its lines up again until they hit
lint_off -rule UNUSEDSIGNAL -file "*/rtl/obmc_sequencer.sv" -match "*'lk_miss'*"
// Command bits 58:21 are reserved
lint_off -rule UNUSEDSIGNAL -file "*/rtl/obmc_seq_pair.sv" -match "*'cmd_in_data'[58:21]*"
