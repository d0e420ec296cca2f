# Bad change for the ECO stage: one routed cell unlocked and moved by two sites, which the stage
# must refuse

set inst [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set inst
}] 0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 2 * [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
puts "moved [$inst getName] by two sites"
