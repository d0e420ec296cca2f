# Hold in shift on the routed wires, under the shift mode's constraints instead of the flow's
set ::clock_tree_built 1
if {$::env(ECO_SHIFT_SDC) ne ""} {
  set ::env(SDC_FILE) $::env(ECO_SHIFT_SDC)
}
source [file join [file dirname [info script]] open_corners.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]

if {$::env(ECO_SHIFT_SDC) ne ""} {
  read_extracted_parasitics [file rootname $::env(STAGE_OUTPUT)]_routed.spef

  global_route -start_incremental
  repair_hold $::env(ECO_HOLD_MARGIN)
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  detailed_route -output_drc $::env(REPORTS)/eco_shift_drc.rpt -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
  report_route_violations eco_shift $::env(REPORTS)/eco_shift_drc.rpt
}

# database first, since extraction drops the router's patches
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

if {$::env(ECO_SHIFT_SDC) ne ""} {
  read_extracted_parasitics [file rootname $::env(STAGE_OUTPUT)].spef
  report_stage_timing eco_shift
  report_hold_buffers eco_shift
  require_timing_met
}
