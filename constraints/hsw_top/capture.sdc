source [file join [file dirname [info script]] clocks.tcl]

# Clock controller outputs
# Output g of the core channel clocks shift group g, the top's own logic and then slices 0 to 3.
# In capture each channel's gate passes exactly two pulses of its functional clock, launch and
# capture, so every domain is captured at its own period.
foreach group {0 1 2 3 4} {
  create_generated_clock -name clk_occ_s$group -source [get_ports clk] -combinational [get_pins u_occ.u_mux_core$group.u_mux/X]
  set_clock_uncertainty -setup 0.261 [get_clocks clk_occ_s$group]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_occ_s$group]
}
create_generated_clock -name pclk_occ -source [get_ports pclk] -combinational [get_pins u_occ.u_mux_apb.u_mux/X]
set_clock_uncertainty -setup 0.6 [get_clocks pclk_occ]
set_clock_uncertainty -hold 0.05 [get_clocks pclk_occ]

# Test controls
# Capture holds test_mode high and scan_en low: the controller's muxes pass the pulsed functional
# clocks, the reset synchronizers are bypassed and every flop takes its D input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

# Demodulators and framer
# Their registers lie inside the slices, where the top cannot see them. The top's own flops on
# clk_occ_s0 are balanced against the slices' insertion, so we count from their mean arrival.
set outside [at_mean_arrival clk_occ_s0]
set_input_delay {*}$outside -max 3.9 [get_ports dm_*]
set_input_delay {*}$outside -min 0.0 [get_ports dm_*]
set_output_delay {*}$outside -max 4.3 [get_ports fr_*]
set_output_delay {*}$outside -min 0.0 [get_ports fr_*]

# APB
# The bus releases presetn on a pclk edge, so it is timed like the request for recovery and removal.
set outside [at_mean_arrival pclk_occ]
set_input_delay {*}$outside -max 8.0 [concat $apb_inputs [get_ports presetn]]
set_input_delay {*}$outside -min 0.0 [concat $apb_inputs [get_ports presetn]]
set_output_delay {*}$outside -max 8.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# TAP
# tdo is launched on the rising edge of tck, half a period before IEEE 1149.1 would, so that the
# tester's next rising edge leaves it the whole 25 ns budget. The tester releases trst_n against
# tck like tms.
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 25.0 [concat $tap_inputs [get_ports trst_n]]
set_input_delay {*}$outside -min 0.0 [concat $tap_inputs [get_ports trst_n]]
set_output_delay {*}$outside -max 25.0 $tap_outputs
set_output_delay {*}$outside -min 0.0 $tap_outputs

# Scan ports
# With scan_en low the chains carry no data between the two pulses, and the tester shifts scan_out
# only after scan_en is back high. We bound the scan ports by one core period and drop their hold check.
set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
set_max_delay $core_period -ignore_clock_latency -to $scan_outputs
set_false_path -hold -from $scan_inputs
set_false_path -hold -to $scan_outputs

# Core reset
# In test mode rst_n reaches every flop's reset pin straight from the port, and the tester changes
# it only while the clocks are stopped. We bound it by one core period and drop the hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# APB and core
# The configuration and snapshot handshakes cross through two-flop synchronizers, and the data
# that they qualify is held until the request has been seen. We bound the paths between these
# unrelated clocks by one core period and drop the hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk_occ] -to [get_clocks clk_occ_s0]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_occ_s0] -to [get_clocks pclk_occ]
set_false_path -hold -from [get_clocks pclk_occ] -to [get_clocks clk_occ_s0]
set_false_path -hold -from [get_clocks clk_occ_s0] -to [get_clocks pclk_occ]

# TAP and core
# The BIST start handshake and the BIST status cross through two-flop synchronizers. We bound the
# paths between these unrelated clocks by one core period and drop the hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_occ_s0]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_occ_s0] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_occ_s0]
set_false_path -hold -from [get_clocks clk_occ_s0] -to [get_clocks tck]
