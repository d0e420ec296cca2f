set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]

# detailed route; the router cures antenna violations at its end
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
report_route_violations route $::env(REPORTS)/route_drc.rpt

# database first, since extraction drops the router's patches
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

# timing on extracted wires
read_extracted_parasitics [file rootname $::env(STAGE_OUTPUT)].spef
report_stage_timing route
