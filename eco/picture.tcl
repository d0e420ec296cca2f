# The ECO's cells beside each SRAM's pins and the wires of the nets that it touched; the other
# nets' wires are left out of the picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set changes [open $::env(PICTURE_CHANGES)]
set touched [regexp -all -inline -line {^  (\S+)$} [read $changes]]
close $changes
set touched [lmap {line name} $touched {set name}]
if {![llength $touched]} {
  error "no touched net in $::env(PICTURE_CHANGES)"
}
foreach net [$block getNets] {
  if {[$net getName] ni $touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# one picture round the new cells of each macro
foreach macro $::env(PICTURE_MACROS) {
  set boxes [lmap inst [$block getInsts] {
    if {![string match "eco_*_[string map {. _} $macro]*" [$inst getName]]} continue
    $inst getBBox
  }]
  if {![llength $boxes]} {
    error "no cell of the ECO beside $macro"
  }
  set margin [expr {$::env(PICTURE_MARGIN) * $dbu}]
  set area [list \
    [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin) / double($dbu)}]]
  save_image -resolution $::env(PICTURE_RESOLUTION) -area $area \
    -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
    [file rootname $::env(PICTURE)]_$macro.png
}
