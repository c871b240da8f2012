# Scan shift mode of obmc (ps, fF)

# Clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is left free here, so its buffer tree to every scan flop is timed at the shift period.
# Mode func holds it at 0.
# Test mode: every clock gate open
set_case_analysis 1 [get_ports test_mode]
# Core reset released while shifting, so the reset synchronizer holds still
set_case_analysis 1 [get_ports rst_n]

set budget(stream) 1500
set budget(axi) 1500
set budget(ahb) 1500
set load(stream) 10
set load(other) 10
set budget(test) 1500
source constraints/common.sdc
