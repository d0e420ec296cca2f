source [file join [file dirname [info script]] clocks.tcl]

# Clock controller outputs
# In shift output g of the core channel passes test_clk[g], and the APB channel test_clk[0],
# since the APB flops belong to the top's group.
foreach group {0 1 2 3 4} {
  create_generated_clock -name test_clk${group}_occ -source [get_ports "test_clk\[$group\]"] -combinational [get_pins u_occ.u_mux_core$group.u_mux/X]
  set_clock_uncertainty -setup 1.5 [get_clocks test_clk${group}_occ]
  set_clock_uncertainty -hold 0.05 [get_clocks test_clk${group}_occ]
}
create_generated_clock -name test_clk0_occ_apb -source [get_ports {test_clk[0]}] -combinational [get_pins u_occ.u_mux_apb.u_mux/X]
set_clock_uncertainty -setup 1.5 [get_clocks test_clk0_occ_apb]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk0_occ_apb]

# Test controls
# Shift holds test_mode and scan_en high: the controller passes the test clocks, the reset
# synchronizers are bypassed and every flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

# Demodulators, framer and scan, by slice
foreach slice {0 1 2 3} {
  set group [expr {$slice + 1}]
  set outside [at_mean_arrival test_clk${group}_occ]
  set slice_inputs [concat $demodulator($slice) $slice_scan_inputs($slice)]
  set slice_outputs [concat $framer($slice) $slice_scan_outputs($slice)]
  set_input_delay {*}$outside -max 25.0 $slice_inputs
  set_input_delay {*}$outside -min 0.0 $slice_inputs
  set_output_delay {*}$outside -max 25.0 $slice_outputs
  set_output_delay {*}$outside -min 0.0 $slice_outputs
}

# Top scan
set outside [at_mean_arrival test_clk0_occ]
set_input_delay {*}$outside -max 25.0 $top_scan_inputs
set_input_delay {*}$outside -min 0.0 $top_scan_inputs
set_output_delay {*}$outside -max 25.0 $top_scan_outputs
set_output_delay {*}$outside -min 0.0 $top_scan_outputs

# APB
set outside [at_mean_arrival test_clk0_occ_apb]
set_input_delay {*}$outside -max 25.0 [concat $apb_inputs [get_ports presetn]]
set_input_delay {*}$outside -min 0.0 [concat $apb_inputs [get_ports presetn]]
set_output_delay {*}$outside -max 25.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# TAP
# tdo is launched on the rising edge of tck, half a period before IEEE 1149.1 would, so that the
# tester's next rising edge leaves it the whole 25 ns budget.
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 25.0 [concat $tap_inputs [get_ports trst_n]]
set_input_delay {*}$outside -min 0.0 [concat $tap_inputs [get_ports trst_n]]
set_output_delay {*}$outside -max 25.0 $tap_outputs
set_output_delay {*}$outside -min 0.0 $tap_outputs

# Core reset
# In test mode rst_n reaches every flop's reset pin straight from the port, and the tester changes
# it only while the clocks are stopped. We bound it by half the shift period and drop the hold check.
set_max_delay 25.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# TAP and the top's group
# The BIST start handshake and the BIST status cross through two-flop synchronizers, which the
# top's group clocks in shift. We bound the paths between these unrelated clocks by half the
# shift period and drop the hold check.
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks test_clk0_occ]
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks test_clk0_occ] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks test_clk0_occ]
set_false_path -hold -from [get_clocks test_clk0_occ] -to [get_clocks tck]
