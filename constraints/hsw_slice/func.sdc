source [file join [file dirname [info script]] .. speed_grade.tcl]

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Functional use holds both low, so the reset synchronizer is in the path and every flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]
set outside [at_mean_arrival clk]

# Demodulators, west edge
set_input_delay {*}$outside -max 4.2 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs

# Framer, east edge
set_output_delay {*}$outside -max 4.6 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# Configuration, status, events and BIST, south edge
set_input_delay {*}$outside -max $south_input_share $south_inputs
set_input_delay {*}$outside -min 0.0 $south_inputs
set_output_delay {*}$outside -max $south_output_share $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs

# Scan ports
# With scan_en low the chains carry no data, so the scan ports are static here. We bound them by one
# core period instead of giving them a budget, and drop their hold check.
set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
set_max_delay $core_period -ignore_clock_latency -to $scan_outputs
set_false_path -hold -from $scan_inputs
set_false_path -hold -to $scan_outputs

# Core reset
# rst_n is asserted asynchronously and released through the reset synchronizer, so it has no clock.
# We bound it by one core period and drop the hold check, which the synchronizer makes moot.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
