# Every signal pin on its layer and place from FLOOR_PIN_PLACES (pin, layer, x and y in um), once
# chip integration holds the level's abstract

set places [open $::env(FLOOR_PIN_PLACES)]
set placed {}
foreach line [split [read $places] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  lassign $line name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  lappend placed $name
}
close $places

set signals {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signals [$bterm getName]
  }
}
if {[lsort $placed] ne [lsort $signals]} {
  error "the signal pins differ from those in $::env(FLOOR_PIN_PLACES)"
}
