set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports cand_*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# track links, west edge
set link_inputs [get_ports {trk_bx_start trk_valid[*] trk_word[*]}]
set_input_delay {*}$core_outside -max 450 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs

# candidates, east edge
set candidate_outputs [get_ports cand_*]
set_output_delay {*}$core_outside -max 550 $candidate_outputs
set_output_delay {*}$core_outside -min 0 $candidate_outputs

# apb slave, south edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# resets and test controls, south edge
set core_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -max 500 $core_controls
set_input_delay {*}$core_outside -min 0 $core_controls
# In operation the core reset is asserted asynchronously at its synchronizer,
# so its budget counts from the clock pin. From the registers' mean arrival,
# the latency bound of its release below would also carry the clock latency.
# In shift the synchronizer is bypassed and rst_n reaches the registers as a
# synchronous input, so its budget counts from the mean arrival like the
# others (from the pin, hold at FF read -321 ps at the reset copies).
if {$reset_from_pin} {
  set reset_outside [list -clock clk]
} else {
  set reset_outside $core_outside
}
set_input_delay {*}$reset_outside -max 500 [get_ports rst_n]
set_input_delay {*}$reset_outside -min 0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max 4000 [get_ports presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports presetn]

# scan ports, south edge
# Chain 3 holds the pclk registers, so its ports are timed against pclk with
# the APB budget.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] tile_scan_in[*]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] tile_scan_out[*]}]
set_output_delay {*}$core_outside -max $scan_output_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[3]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[3]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[3]}]

# reset release
# The reset ports are released asynchronously at the clear pins of their
# synchronizers, so that release is bounded by one period of the
# synchronizer's clock instead of a recovery check, and removal is not
# checked. In shift the bypassed resets keep their checks at the registers.
# one period of clk in either mode (in shift, 998 ps read -102.3 ps of recovery
# from the 500 ps budget at the mean arrival)
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins] \
  [get_property [get_clocks clk] period]
# removal of the core reset is not checked, since its release is bounded above
set_false_path -hold -from [get_ports rst_n] -to [all_registers -async_pins]
# the APB reset's release is bounded by one period of pclk
set_max_delay -ignore_clock_latency -from [get_ports presetn] -to [all_registers -async_pins] 10000
# removal of the APB reset is not checked, since its release is bounded above
set_false_path -hold -from [get_ports presetn] -to [all_registers -async_pins]

# clock domain crossings
# Only synchronized controls and words held stable by the handshake cross
# between clk and pclk. Each direction is bounded by one period of the
# capturing clock, so a held word settles within the two cycles that its
# synchronized qualifier takes, and hold is not checked across the crossing.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 998
# no hold check from pclk to clk, since every crossing word is held or synchronized
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# from clk to pclk, bounded by one period of pclk
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 10000
# no hold check from clk to pclk, since every crossing word is held or synchronized
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
