# The ECO's cells and the wires of the nets that it routed again; the other nets' wires are left
# out of the picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells added and nets touched, from the change stage's report
set report [open $::env(PICTURE_CHANGES)]
set section ""
set added {}
set touched {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^(cells added|cells removed|nets touched):} $line -> section]} continue
  if {![regexp {^  (\S+)} $line -> name]} continue
  switch $section {
    "cells added" {lappend added $name}
    "nets touched" {lappend touched $name}
  }
}
close $report
if {![llength $added] || ![llength $touched]} {
  error "no added cell or touched net in $::env(PICTURE_CHANGES)"
}

foreach net [$block getNets] {
  if {[$net getName] ni $touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set boxes {}
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in $::env(PICTURE_DEF)"
  }
  lappend boxes [$inst getBBox]
}
set margin [expr {$::env(PICTURE_MARGIN) * $dbu}]
set area [list \
  [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin) / double($dbu)}]]
save_image -resolution $::env(PICTURE_RESOLUTION) -area $area \
  -display_option {Layers/Metal5 false} -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} $::env(PICTURE)
