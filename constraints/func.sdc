# Functional mode of obmc (ps, fF)

# Clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan and test held off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Test mode off: clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

set budget(stream) 360
set budget(axi) 470
set budget(ahb) 1000
set load(stream) 5
set load(other) 10
set budget(test) 445
source constraints/common.sdc
