# A routed top with the two northern slices moved 15 um north, which widens the channel between
# u_slice1 and u_slice2 beyond the limit of check-channels.

foreach lef $::env(PHYS_LEFS) {
  read_lef $lef
}
read_def $::env(PHYS_DEF)
set block [ord::get_db_block]

foreach name {u_slice2 u_slice3} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + 15 * [$block getDbUnitsPerMicron]}]
  $inst setPlacementStatus $status
}

write_def $::env(PHYS_CASE_DEF)
