source [file join [file dirname [info script]] clocks.tcl]

# Clock controller
# test_mode and scan_en stay free here, so the functional and the shift clocks both pass the
# controller's muxes and reach the same registers. They never run there together, so we keep
# them physically exclusive.
set_clock_groups -physically_exclusive \
  -group [get_clocks {clk pclk}] \
  -group [get_clocks {test_clk0 test_clk1 test_clk2 test_clk3 test_clk4}]

source [file join [file dirname [info script]] common.tcl]

# Demodulators and framer
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.9 [get_ports dm_*]
set_input_delay {*}$outside -min 0.0 [get_ports dm_*]
set_output_delay {*}$outside -max 4.3 [get_ports fr_*]
set_output_delay {*}$outside -min 0.0 [get_ports fr_*]

# APB
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 8.0 [concat $apb_inputs [get_ports presetn]]
set_input_delay {*}$outside -min 0.0 [concat $apb_inputs [get_ports presetn]]
set_output_delay {*}$outside -max 8.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# TAP
# tdo is launched on the rising edge of tck, half a period before IEEE 1149.1 would, so that
# the tester's next rising edge leaves it the whole 25 ns budget.
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 25.0 [concat $tap_inputs [get_ports trst_n]]
set_input_delay {*}$outside -min 0.0 [concat $tap_inputs [get_ports trst_n]]
set_output_delay {*}$outside -max 25.0 $tap_outputs
set_output_delay {*}$outside -min 0.0 $tap_outputs

# Scan, by shift group
# A slice's group clock reaches no register of the top, so the shift mode counts the slice's
# scan ports from the clock controller's output for that slice. We count from the same pin here.
# Counted from the test clock's port, 0.16 ns earlier at fast, the repairs delayed every scan
# input into the slices by that much more than shift asks.
set outside [at_mean_arrival test_clk0]
set_input_delay {*}$outside -max 25.0 $top_scan_inputs
set_input_delay {*}$outside -min 0.0 $top_scan_inputs
set_output_delay {*}$outside -max 25.0 $top_scan_outputs
set_output_delay {*}$outside -min 0.0 $top_scan_outputs
foreach slice {0 1 2 3} {
  set group [expr {$slice + 1}]
  set outside [list -clock test_clk$group -reference_pin [get_pins u_occ.u_mux_core$group.u_mux/X]]
  set_input_delay {*}$outside -max 25.0 $slice_scan_inputs($slice)
  set_input_delay {*}$outside -min 0.0 $slice_scan_inputs($slice)
  set_output_delay {*}$outside -max 25.0 $slice_scan_outputs($slice)
  set_output_delay {*}$outside -min 0.0 $slice_scan_outputs($slice)
}

# Core reset
# Test mode passes rst_n around the reset synchronizers, so the slices' reset pins need a clocked
# arrival. rst_n passes the top unregistered into the slices, which take it within the south
# edge's input share after the core clock edge, so we give it 2 ns outside and leave the rest to
# the trunk. It has no hold check, as in every mode's constraints.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Test controls
# test_mode and scan_en stay free, so that both the functional and the shift paths are repaired.
# Every mode's constraints hold them by case analysis. They change only while the test clocks
# have been low for 50 ns and stay low 50 ns more (hsw_occ and the testbench assert this for
# scan_en), so we bound their wires by 40 ns and leave out their hold checks.
set_input_delay 0.0 -clock clk [get_ports {test_mode scan_en}]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]

# Clock domain crossings
# Configuration, snapshot and BIST handshakes cross through two-flop synchronizers, and the data
# that they qualify is held until the request has been seen. We bound every path between these
# unrelated clocks by one period of the faster one and drop the hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks test_clk0]
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks test_clk0] -to [get_clocks tck]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks test_clk0]
set_false_path -hold -from [get_clocks test_clk0] -to [get_clocks tck]
