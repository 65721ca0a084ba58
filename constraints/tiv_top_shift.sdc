create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# shift bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# shift selects the chain input of every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

set reset_from_pin 0
set scan_budget 4000
set scan_output_budget 4000
source constraints/tiv_top.sdc
