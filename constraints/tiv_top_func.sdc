create_clock -name clk -period 998 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# in operation the reset synchronizers drive the domain resets
set_case_analysis 0 [get_ports test_mode]
# in operation every scan flop captures its functional input and each clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

set reset_from_pin 1
set scan_budget 500
# In operation the scan outputs carry the last flip-flop of each chain, which
# nothing outside samples; their budget only keeps them timed, and a tile of
# the north band reaches the south edge through about 370 ps of wire.
set scan_output_budget 300
source constraints/tiv_top.sdc
