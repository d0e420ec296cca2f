# Channels between the stacked slices of the top

source [file join [file dirname [info script]] open_def.tcl]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PHYS_SLICE_MASTER)} {
    lappend slices [list [[$inst getBBox] yMin] $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]

set limit $::env(PHYS_CHANNEL_MAX)
set misses {}
if {[llength $slices] != $::env(PHYS_SLICE_COUNT)} {
  lappend misses "[llength $slices] slices, not $::env(PHYS_SLICE_COUNT)"
}
foreach lower [lrange $slices 0 end-1] upper [lrange $slices 1 end] {
  set below [$lower getBBox]
  set above [$upper getBBox]
  set channel [expr {double([$above yMin] - [$below yMax]) / $dbu}]
  say [format "channel %s to %s: %.2f um (limit %s um)" [$lower getName] [$upper getName] $channel $limit]
  if {[$above xMin] >= [$below xMax] || [$above xMax] <= [$below xMin]} {
    lappend misses "[$upper getName] does not stand above [$lower getName]"
  }
  if {$channel <= 0 || $channel >= $limit} {
    lappend misses [format "channel between %s and %s is %.2f um, not between 0 and %s um" \
      [$lower getName] [$upper getName] $channel $limit]
  }
}
finish $misses "channel limits missed"
