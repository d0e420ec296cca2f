set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]

# timing on the routed wires
read_extracted_parasitics [file rootname $::env(STAGE_OUTPUT)]_routed.spef

# Hold repair on the routed database. The repaired nets are routed again; the router drops their
# old wires at the end of the incremental session.
global_route -start_incremental
repair_hold $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental

# antenna diodes where the routes still break the ratio rules, then the router again
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
set violations [report_route_violations eco $::env(REPORTS)/eco_drc.rpt]
if {$violations && !$::env(ROUTE_VIOLATIONS_CARRIED)} {
  error "routing or antenna violations, in $::env(REPORTS)/eco_summary.rpt"
}

# database first, since extraction drops the router's patches
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

read_extracted_parasitics [file rootname $::env(STAGE_OUTPUT)].spef
report_stage_timing eco
report_hold_buffers eco
require_timing_met
