set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]

# Fill cells in the gaps of the rows. No decap cells: they break the Metal1 spacing rule M1.b.
filler_placement $::env(FINISH_FILL_CELLS)
global_connect
check_placement -verbose

# routing rules by the router's checker, and antennas
drt::check_drc -output_file $::env(REPORTS)/final_drc.rpt
if {[report_route_violations final $::env(REPORTS)/final_drc.rpt]} {
  if {$::env(ROUTE_VIOLATIONS_CARRIED)} {
    puts "CARRIED: routing or antenna violations, in $::env(REPORTS)/final_summary.rpt"
  } else {
    error "routing or antenna violations, in $::env(REPORTS)/final_summary.rpt"
  }
}

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] clock_checks.tcl]

# database first, since extraction drops the router's patches
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v

# the hold repairs' cells, for the hold-buffer count on the DEF
set record [open [file rootname $::env(STAGE_OUTPUT)]_hold_cells.txt w]
puts $record "# cells inserted by the hold repairs of every stage, one name a line"
foreach name [hold_cells] {
  puts $record [list $name]
}
close $record

# timing on extracted wires
read_extracted_parasitics [file rootname $::env(STAGE_OUTPUT)].spef
report_stage_timing final
report_hold_buffers final
require_timing_met
