# Utilization of a routed level: every instance but fill and decap cells (LEF class CORE SPACER),
# macros included, over the core, which is the bounding box of the rows

source [file join [file dirname [info script]] open_def.tcl]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set spacer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getType] eq "CORE_SPACER"} {
    set spacer_area [expr {$spacer_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_area == 0 || $cell_area == 0} {
  error "no core or no cells in $::env(PHYS_DEF)"
}

set target $::env(PHYS_UTILIZATION)
set tolerance $::env(PHYS_UTILIZATION_TOLERANCE)
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
say [format "core %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
say [format "cells %.0f um2, macros %.0f um2, fill and decap %.0f um2 (not counted)" $cell_area $macro_area $spacer_area]
say [format "utilization %.2f %% (target %s %%, up to %s %%)" $utilization $target [expr {$target + $tolerance}]]

set misses {}
if {$utilization > $target + $tolerance} {
  lappend misses [format "utilization %.2f %%, above %s + %s %%" $utilization $target $tolerance]
}
finish $misses "utilization limit missed"
