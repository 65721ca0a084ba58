create_clock -name clk -period 998 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# in operation the reset synchronizers drive the domain resets
set_case_analysis 0 [get_ports test_mode]
# in operation every scan flop captures its functional input and each clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

set reset_from_pin 1
set scan_budget 500
# in operation the scan outputs are gated to 0 by scan_en
set scan_output_budget 300
source constraints/tiv_top.sdc

# In operation the scan inputs are ignored: scan_en holds every scan flop on
# its functional input, so no value on a scan input reaches a register. The
# testbench drives them with random values in operation.
set_false_path -from [get_ports {scan_in[*] tile_scan_in[*]}]
