# The slice's clock, for its SDF
source [file join [file dirname [info script]] .. .. constraints speed_grade.tcl]
create_clock -name clk -period $core_period [get_ports clk]
