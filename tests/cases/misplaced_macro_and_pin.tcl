# A placed level with one macro mirrored in its own place and the first demodulator bit moved
# to the south edge, which check-floorplan must reject.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(CHECK_MACROS)} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    set moved [$inst getBBox]
    lassign [$inst getLocation] location_x location_y
    $inst setLocation [expr {$location_x + $x - [$moved xMin]}] [expr {$location_y + $y - [$moved yMin]}]
    $inst setPlacementStatus FIRM
    break
  }
}

set pin [lindex [[$block findBTerm {dm_data[0]}] getBPins] 0]
odb::dbBox_destroy [lindex [$pin getBoxes] 0]
set x [expr {[[$block getDieArea] xMax] / 4}]
odb::dbBox_create $pin [[$block getTech] findLayer $::env(FLOOR_PIN_LAYER_V)] $x 0 [expr {$x + 200}] 1000

write_def $::env(STAGE_OUTPUT)
