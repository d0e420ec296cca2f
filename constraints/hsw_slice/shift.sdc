# Shift clock
# In shift the slice's clk pin carries its group's test clock, 20 MHz from the tester.
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 1.5 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Shift holds test_mode and scan_en high, so the reset synchronizer is bypassed and every flop
# takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]
set outside [at_mean_arrival clk]

# Every data port, against the test clock
set data_inputs [concat $west_inputs $south_inputs $scan_inputs]
set data_outputs [concat $east_outputs $south_outputs $scan_outputs]
set_input_delay {*}$outside -max 25.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 25.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# Core reset
# In test mode rst_n reaches every flop's reset pin straight from the port, and the tester changes it
# only while the clocks are stopped. We bound it by half the shift period and drop the hold check.
set_max_delay 25.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
