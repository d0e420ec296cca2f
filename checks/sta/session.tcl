# Flat timing of the whole block in one mode at one corner

set start [clock seconds]
set out $::env(STA_OUT)
file mkdir $out
set ns 1e9

proc ns {seconds} {
  format %.3f [expr {$seconds * $::ns}]
}

# A check writes its lines through this, and ends on exactly one verdict line.
proc report_line {check text} {
  puts $::report($check) $text
  puts "$check: $text"
}

proc verdict {check misses} {
  foreach miss $misses {
    report_line $check "MISS: $miss"
  }
  if {[llength $misses]} {
    set line "$check: FAIL, [llength $misses] misses"
  } else {
    set line "$check: PASS"
  }
  puts $::report($check) $line
  puts $line
  close $::report($check)
}

# Libraries of this corner alone
foreach liberty $::env(STA_LIBERTY) {
  read_liberty $liberty
}

# Netlists, the slice as a module of the top
read_verilog $::env(STA_SLICE_NETLIST)
read_verilog $::env(STA_TOP_NETLIST)
link_design hsw_top
foreach slice $::env(STA_SLICES) {
  if {![get_property [get_cells $slice] is_hierarchical]} {
    error "$slice is linked to a library cell, not to the slice's netlist"
  }
}

# Parasitics, the slice's read once for each instance
set top_spef $::env(STA_TOP_SPEF)
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach slice $::env(STA_SLICES) {
  read_spef -path $slice $::env(STA_SLICE_SPEF)
}

# Constraints of the mode. The port budgets count from the built tree, as the flow's stages
# behind the clock tree have them.
set ::clock_tree_built 1
read_sdc $::env(STA_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(STA_CASE)] && $::env(STA_CASE) ne ""} {
  puts "case: $::env(STA_CASE)"
  source $::env(STA_CASE)
}

set header "mode $::env(STA_MODE), corner $::env(STA_CORNER)"
foreach file [concat $::env(STA_TOP_NETLIST) $top_spef $::env(STA_SLICE_NETLIST) $::env(STA_SLICE_SPEF) $::env(STA_LIBERTY)] {
  append header "\n  $file, [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
}
set script_dir [file dirname [info script]]
source $script_dir/clock_sinks.tcl
foreach check $::env(STA_CHECKS) {
  set report($check) [open $out/$check.rpt w]
  report_line $check $header
  source $script_dir/$check.tcl
}

set done [open $out/session.done w]
puts $done $header
close $done
puts "session: [expr {[clock seconds] - $start}] s"
