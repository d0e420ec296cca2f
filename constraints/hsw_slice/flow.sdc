source [file join [file dirname [info script]] .. speed_grade.tcl]

# Core clock
# Synthesis and layout time the slice at the core period in every mode, which covers the 50 ns shift clock.
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

source [file join [file dirname [info script]] common.tcl]
set outside [at_mean_arrival clk]

# Demodulators, west edge
set_input_delay {*}$outside -max 4.2 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs

# Framer, east edge
set_output_delay {*}$outside -max 4.6 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# Configuration, status, events, BIST and scan, south edge
# The scan ports take the south-edge budget here, tighter than their 25 ns in shift, so that
# the chain ends get the same setup and hold repair as the functional ports.
set_input_delay {*}$outside -max $south_input_share [concat $south_inputs $scan_inputs]
set_input_delay {*}$outside -min 0.0 [concat $south_inputs $scan_inputs]
set_output_delay {*}$outside -max $south_output_share [concat $south_outputs $scan_outputs]
set_output_delay {*}$outside -min 0.0 [concat $south_outputs $scan_outputs]

# Test controls
# test_mode and scan_en stay free, so that both the functional and the shift paths are repaired.
# They change only while the clocks are stopped, but the scan enable pins need a clocked arrival,
# so we time them like the other south-edge inputs. That also gives scan_en its buffer tree.
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max $south_input_share $test_controls
set_input_delay {*}$outside -min 0.0 $test_controls

# Core reset
# rst_n is asserted asynchronously and released through the reset synchronizer, or in test mode
# reaches the flops straight from the port. We bound it by one core period without a hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
