# Top floorplan: the top region across the south, the four slices stacked above it in R0

# the slices, south to north in name order, and the top's own cells as they will be placed
set db [ord::get_db]
set flop_master [$db findMaster $::env(SCAN_FLOP)]
set scan_master [$db findMaster $::env(SCAN_SWAP_TO)]
set scan_growth [expr {double([$scan_master getWidth] - [$flop_master getWidth]) * [$flop_master getHeight] / ($dbu * $dbu)}]

set slices {}
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(SLICE_MASTER)} {
    lappend slices $inst
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set scanned [expr {[$master getName] eq $::env(SCAN_FLOP)}]
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} {
      set scanned 0
    }
  }
  incr flops $scanned
}
if {[llength $slices] != 4} {
  error "expected four $::env(SLICE_MASTER), found [llength $slices]"
}
set slices [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} {
    set site_width [expr {double([$site getWidth]) / $dbu}]
    set row_height [expr {double([$site getHeight]) / $dbu}]
    break
  }
}
set track_y 0.42

# outline: the slice's width with a margin each side; the top region, channels and slices upwards
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set margin_x [expr {ceil($::env(FLOOR_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(FLOOR_MARGIN) / $row_height) * $row_height}]
set core_width [expr {ceil($slice_width / $site_width) * $site_width}]
set placed_area [expr {$cell_area + $flops * $scan_growth}]
set region_height [expr {ceil($placed_area / ($::env(FLOOR_TOP_UTILIZATION) / 100.0) / $core_width / $row_height) * $row_height}]
set channel [expr {ceil($::env(FLOOR_CHANNEL) / $track_y) * $track_y}]
set slice_pitch [expr {ceil(($slice_height + $channel) / $track_y) * $track_y}]
set first_slice_y [expr {$margin_y + ceil(($region_height + $channel) / $track_y) * $track_y}]
set core_height [expr {$first_slice_y + 3 * $slice_pitch + $slice_height - $margin_y}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source [file join [file dirname [info script]] tracks.tcl]

set report [open $::env(REPORTS)/floorplan.rpt w]
puts $report "top cell area              [format %.0f $cell_area] um2, $flops flip-flops to scan, each [format %.3f $scan_growth] um2 larger"
puts $report "top region                 [format %.2f $core_width] x [format %.2f $region_height] um\
  (placed area [format %.0f $placed_area] um2 / $::env(FLOOR_TOP_UTILIZATION) % / core width, in whole rows)"
puts $report "slice                      [format %.2f $slice_width] x [format %.2f $slice_height] um, channels [format %.2f $channel] um"
puts $report "die                        [format %.2f $die_width] x [format %.2f $die_height] um, [format %.2f [expr {$die_height / $die_width}]]:1\
  (margins [format %.2f $margin_x] / [format %.2f $margin_y], region + 4 slices + 4 channels)"

# slices stacked from the south, all in R0, on the tracks so that their pins meet the top's
foreach inst $slices index {0 1 2 3} {
  set y [expr {$first_slice_y + $index * $slice_pitch}]
  place_macro -macro_name [$inst getName] -location [list $margin_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts $report "slice [$inst getName]  at [format %.2f $margin_x] [format %.2f $y]  R0"
}

# Rows stay in the top region only. The channels carry the TopMetal1 straps that join the grid
# from east to west, which cell rows below them could not reach.
cut_rows -halo_width_x $::env(FLOOR_SLICE_HALO) -halo_width_y $::env(FLOOR_SLICE_HALO)
set region_top [expr {round(($margin_y + $region_height) * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $region_top} {
    odb::dbRow_destroy $row
  }
}

# Demodulator and framer pins stand on the die edge level with the slice pin that each one
# feeds, found through the netlist, so their wires run straight across the margin.
proc slice_pin_of {net slices} {
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $slices [$iterm getInst]] >= 0} {
      return $iterm
    }
    set master [[$iterm getInst] getMaster]
    if {[string match *buf* [$master getName]]} {
      foreach other [[$iterm getInst] getITerms] {
        if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          set found [slice_pin_of [$other getNet] $slices]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}
set edge_pins 0
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  if {![string match dm_* $name] && ![string match fr_* $name]} {
    lappend south $name
    continue
  }
  set iterm [slice_pin_of [$bterm getNet] $slices]
  if {$iterm eq ""} {
    error "port $name reaches no slice pin"
  }
  set y [expr {double([[$iterm getBBox] yCenter]) / $dbu}]
  set x [expr {[string match dm_* $name] ? 0 : $die_width}]
  place_pin -pin_name $name -layer $::env(FLOOR_PIN_LAYER_H) -location [list $x $y] -force_to_die_boundary
  incr edge_pins
}

# Scan ports of the top's own chains go in pairs from west to east, as in the slice; the slices'
# scan ports and the APB, TAP, clock and reset ports share the rest of the south edge.
set slot [expr {$core_width / $::env(SCAN_CHAINS)}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  set south [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $south [lindex $pair 0]] [lindex $pair 1]]
  set x0 [expr {$margin_x + $chain * $slot}]
  set_io_pin_constraint -pin_names $pair -region [format bottom:%.2f-%.2f $x0 [expr {$x0 + $slot}]]
}
set_io_pin_constraint -pin_names $south -region bottom:*
place_pin -pin_name clk -layer $::env(FLOOR_PIN_LAYER_V) -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
place_pins -hor_layers $::env(FLOOR_PIN_LAYER_H) -ver_layers $::env(FLOOR_PIN_LAYER_V)

puts $report "pins                       $edge_pins west and east beside the slice pins, [expr {[llength $south] + 2 * $::env(SCAN_CHAINS) + 1}] south"
close $report
