# A functional change on the routed database, made by the script that ECO_CHANGE_SCRIPT names
set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]

set change_script $::env(ECO_CHANGE_SCRIPT)
if {$change_script eq ""} {
  puts "ECO CHANGE: no change script (ECO_CHANGE_SCRIPT is empty), the routed database passes through unchanged"
  write_db $::env(STAGE_OUTPUT)
  write_def [file rootname $::env(STAGE_OUTPUT)].def
  return
}
if {![file readable $change_script]} {
  error "no change script $change_script"
}

# Fill cells leave the rows of a finished database, so that the new cells find free sites. The
# finishing stage fills the rows again.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fillers
  }
}
if {$fillers} {
  remove_fillers
  puts "ECO CHANGE: $fillers fill cells removed"
}

# every cell, its place and the net on each of its pins, as routing left them
set before {}
set pins_before {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    dict set pins_before "$name [[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
}

# Every cell still where it was, turned as it was. A change script may remove dead gates, which
# it lists in ::eco_removed.
set ::eco_removed {}
set ::eco_removed_nets {}
proc require_unmoved {before} {
  set block [ord::get_db_block]
  set moved {}
  dict for {name place} $before {
    if {$name in $::eco_removed} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne [lindex $place 0] || [$inst getOrient] ne [lindex $place 1]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "ECO CHANGE FAULT: [llength $moved] cells of the routed layout moved or went: [lrange $moved 0 9]"
  }
}

# Existing cells are locked while the change script runs, so that the legalizer below can move
# only the cells that the script adds.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
puts "ECO CHANGE: $change_script"
source $change_script
require_unmoved $before

# new cells, and nets whose pins changed
set added {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set new [expr {![dict exists $before $name]}]
  if {$new} {
    lappend added $inst
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "" : [$net getName]}]
    set key "$name [[$iterm getMTerm] getName]"
    set was [expr {[dict exists $pins_before $key] ? [dict get $pins_before $key] : ""}]
    if {$new || $now ne $was} {
      foreach changed [list $was $now] {
        if {$changed ne "" && $changed ni $touched} {
          lappend touched $changed
        }
      }
    }
  }
}
foreach name $::eco_removed_nets {
  if {$name ni $touched} {
    lappend touched $name
  }
}
if {![llength $added] && ![llength $touched]} {
  error "the change script $change_script changed no cell and no net"
}

# A new cell without a place starts at the middle of the pins that it connects to.
foreach inst $added {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} continue
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] in {NONE UNPLACED}} continue
      lassign [$other getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    error "new cell [$inst getName] connects to no placed pin"
  }
  $inst setLocation [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
}

# new cells legalized among the locked ones
global_connect
detailed_placement
check_placement -verbose
dict for {name place} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $place 2]
  }
}

require_unmoved $before

# touched nets routed again, all others kept
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_change_drc.rpt -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
if {[report_route_violations eco_change $::env(REPORTS)/eco_change_drc.rpt] && !$::env(ROUTE_VIOLATIONS_CARRIED)} {
  error "routing or antenna violations, in $::env(REPORTS)/eco_change_summary.rpt"
}

# cells added and nets touched
set report [open $::env(REPORTS)/eco_change.rpt w]
puts $report "change script: $change_script"
puts $report "cells added: [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "  %-40s %-20s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $report "cells removed: [llength $::eco_removed]"
foreach name $::eco_removed {
  puts $report "  $name"
}
puts $report "nets touched: [llength $touched]"
foreach name $touched {
  puts $report "  $name"
}
close $report
puts "ECO CHANGE: [llength $added] cells added, [llength $touched] nets touched ($::env(REPORTS)/eco_change.rpt)"

# database first, since extraction drops the router's patches
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

# The checks time the design, so they follow the extraction.
read_extracted_parasitics [file rootname $::env(STAGE_OUTPUT)].spef
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] clock_checks.tcl]
report_stage_timing eco_change
