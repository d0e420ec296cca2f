set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]

# global route, with the layer adjustments of placement; overflow of the real tracks stops it
global_route -verbose -congestion_report_file $::env(REPORTS)/route_global_congestion.rpt

# timing on the global routes, repaired where the routes made it worse
estimate_parasitics -global_routing
read_constraints
global_route -start_incremental
# Electrical repair only where the routes break a slew, load or fanout limit: with none broken,
# repair_design still split about 110 nets of the slice that met every limit with 0.4 to 6 ns
# of setup slack.
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]} {
  repair_design
}
repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN)
repair_hold $::env(CTS_HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# antenna diodes where the routes break the ratio rules
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $::env(REPORTS)/route_global_antennas.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing route_global
report_hold_buffers route_global
require_timing_met $::env(TIMING_CARRIED)
source [file join [file dirname [info script]] checks.tcl]

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
