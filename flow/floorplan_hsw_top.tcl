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
set edge_x [expr {ceil($::env(FLOOR_COLUMN_EDGE) / $site_width) * $site_width}]
set slices_width [expr {ceil($slice_width / $site_width) * $site_width}]
set core_width [expr {$slices_width + 2 * ($margin_x - $edge_x)}]
set placed_area [expr {$cell_area + $flops * $scan_growth}]
set region_height [expr {ceil($placed_area / ($::env(FLOOR_TOP_UTILIZATION) / 100.0) / $core_width / $row_height) * $row_height}]

# frozen outline: a fixed number of rows replaces the derived height, which stays in the report
set derived_region $region_height
if {$::env(FLOOR_REGION_ROWS) ne ""} {
  set region_height [expr {$::env(FLOOR_REGION_ROWS) * $row_height}]
}
set channel [expr {ceil($::env(FLOOR_CHANNEL) / $track_y) * $track_y}]
set slice_pitch [expr {ceil(($slice_height + $channel) / $track_y) * $track_y}]
set first_slice_y [expr {$margin_y + ceil(($region_height + $channel) / $track_y) * $track_y}]
set core_height [expr {$first_slice_y + 3 * $slice_pitch + $slice_height - $margin_y}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$slices_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# The core reaches into the side margins, whose rows hold the buffers of the demodulator and
# framer ports beside their pins, and into the south and north margins, where the grid joins
# its straps by TopMetal1 next to the taps. Rows there go again below.
set edge_y [expr {$margin_y - floor(($margin_y - $::env(FLOOR_CORE_EDGE_Y)) / $row_height) * $row_height}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_x $edge_y [expr {$edge_x + $core_width}] [expr {$die_height - $edge_y}]]
source [file join [file dirname [info script]] tracks.tcl]

set report [open $::env(REPORTS)/floorplan.rpt w]
puts $report "top cell area              [format %.0f $cell_area] um2, $flops flip-flops to scan, each [format %.3f $scan_growth] um2 larger"
puts $report "top region from the cells  [format %.2f $core_width] x [format %.2f $derived_region] um\
  (placed area [format %.0f $placed_area] um2 / $::env(FLOOR_TOP_UTILIZATION) % / core width, in whole rows)"
puts $report "top region                 [format %.2f $core_width] x [format %.2f $region_height] um,\
  [format %.1f [expr {100.0 * $placed_area / ($core_width * $region_height)}]] % used[expr {$::env(FLOOR_REGION_ROWS) ne {} ? { (frozen outline)} : {}}]"
puts $report "slice                      [format %.2f $slice_width] x [format %.2f $slice_height] um, channels [format %.2f $channel] um"
puts $report "die                        [format %.2f $die_width] x [format %.2f $die_height] um, [format %.2f [expr {$die_height / $die_width}]]:1\
  (margins [format %.2f $margin_x] / [format %.2f $margin_y], region + 4 slices + 4 channels)"
puts $report "side columns               [format %.2f [expr {$margin_x - $edge_x - $::env(FLOOR_SLICE_HALO)}]] um wide from [format %.2f $edge_x] um off the die edge"

# slices stacked from the south, all in R0, on the tracks so that their pins meet the top's
foreach inst $slices index {0 1 2 3} {
  set y [expr {$first_slice_y + $index * $slice_pitch}]
  place_macro -macro_name [$inst getName] -location [list $margin_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts $report "slice [$inst getName]  at [format %.2f $margin_x] [format %.2f $y]  R0"
}

# Rows stay in the top region, the side columns and an island at the middle of each channel.
# The channels carry the TopMetal1 straps that join the grid from east to west, a quarter of
# their height from either edge, which cell rows under them could not reach. The islands lie
# between these straps and hold the clock buffers in front of the slices.
cut_rows -halo_width_x $::env(FLOOR_SLICE_HALO) -halo_width_y $::env(FLOOR_SLICE_HALO)
set region_top [expr {round(($margin_y + $region_height) * $dbu)}]
set column_west [expr {round(($margin_x - $::env(FLOOR_SLICE_HALO)) * $dbu)}]
set column_east [expr {round(($margin_x + $slices_width + $::env(FLOOR_SLICE_HALO)) * $dbu)}]
set clock_pin_x [expr {round(($margin_x + double([[[$slice_master findMTerm $::env(FLOOR_SLICE_CLOCK_PIN)] getBBox] xCenter]) / $dbu) * $dbu)}]
set island_x0 [expr {$clock_pin_x - round($::env(FLOOR_ISLAND_WIDTH) / 2 * $dbu)}]
set island_x1 [expr {$clock_pin_x + round($::env(FLOOR_ISLAND_WIDTH) / 2 * $dbu)}]
set keep [expr {round($::env(FLOOR_CHANNEL_KEEP) * $dbu)}]
set core_box [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set islands {}
set below $region_top
foreach slice $slices {
  lappend islands [list [expr {$below + $keep}] [expr {[[$slice getBBox] yMin] - $keep}]]
  set below [[$slice getBBox] yMax]
}
set column_rows 0
set island_rows {}
set region_bottom [expr {round($margin_y * $dbu)}]
set slices_top [[[lindex $slices end] getBBox] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $region_bottom || [$box yMin] >= $slices_top} {
    odb::dbRow_destroy $row
    continue
  }
  if {[$box yMax] <= $region_top} continue
  if {[$box xMax] <= $column_west || [$box xMin] >= $column_east} {
    incr column_rows
    continue
  }
  odb::dbRow_destroy $row
}

# One island row in the middle of each channel, off the rows' grid, so that its rails keep
# clear of both joins.
foreach island $islands {
  lassign $island bottom top
  set site_width [$site getWidth]
  set x [expr {[$core_box xMin] + ($island_x0 - [$core_box xMin]) / $site_width * $site_width}]
  set y [expr {($bottom + $top - [$site getHeight]) / 2}]
  set y [expr {$y - $y % $grid}]
  lappend island_rows [odb::dbRow_create $block island_[llength $island_rows] $site $x $y R0 HORIZONTAL \
    [expr {($island_x1 - $x) / $site_width}] $site_width]
}
if {[llength $island_rows] < [llength $slices]} {
  error "only [llength $island_rows] island rows fit between the channels' supply straps"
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
# Each demodulator and framer port gets a buffer in the side column beside its pin, fixed there,
# and fill closes the rest of the columns. Without that, the repeaters of the slices' long
# south-edge nets gathered in the columns and their wires overflowed the margins. Hold repair
# adds what delay each demodulator input needs in shift.
set buffer_master [$db findMaster $::env(FLOOR_PORT_BUFFER)]
set buffer_width [$buffer_master getWidth]
set column_row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $region_top || [string match island_* [$row getName]]} continue
  set side [expr {[$box xMax] <= $column_west ? "west" : "east"}]
  lappend column_row_list [list $side [$box yCenter] $row [expr {[$box dx] / $buffer_width}]]
}
array set buffers_in_row {}
proc buffer_port {bterm slice_pin side} {
  global block buffer_master buffer_width column_row_list buffers_in_row
  set target [[$slice_pin getBBox] yCenter]
  set nearest [lsort -integer -index 0 [lmap entry $column_row_list {
    if {[lindex $entry 0] ne $side} continue
    list [expr {abs([lindex $entry 1] - $target)}] {*}$entry
  }]]
  foreach entry $nearest {
    lassign $entry distance side centre row slots
    if {![info exists buffers_in_row($row)]} {
      set buffers_in_row($row) 0
    }
    if {$buffers_in_row($row) < $slots} {
      break
    }
  }
  set used $buffers_in_row($row)
  if {$used >= $slots} {
    error "no room in the $side column for the buffer of [$bterm getName]"
  }
  incr buffers_in_row($row)
  set box [$row getBBox]
  set x [expr {$side eq "west" ? [$box xMin] + $used * $buffer_width : [$box xMax] - ($used + 1) * $buffer_width}]

  set name [string map {[ _ ] {}} [$bterm getName]]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set inst [odb::dbInst_create $block $buffer_master port_buffer_$name]
  set net [$bterm getNet]
  set inner [odb::dbNet_create $block port_net_$name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$inst findITerm A] connect [expr {$input ? $net : $inner}]
  [$inst findITerm X] connect [expr {$input ? $inner : $net}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus "FIRM"
  $inst setDoNotTouch 1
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
  buffer_port $bterm $iterm [expr {[string match dm_* $name] ? "west" : "east"}]
  incr edge_pins
}


# Each slice's output of the clock controller, its mux, stands in the island below the slice
# beside a clock buffer for the slice's pin, both fixed. In shift the top counts the slice's ports
# from the mux's output, so a mux in the region left the trunk, its driver and the buffer
# between that reference and the slice's registers (0.18 ns at fast), and every such input took
# that much more hold delay. Each of the mux's two clocks, the gated core clock and the slice's
# test clock, comes up on a trunk of its own from a driver in the region's top row. The trunks
# then reach no clock pin, so the router keeps them to the clock layers, and the tree builder
# leaves them as they are: their strong drivers and TopMetal1 make them short in time, and their
# length barely counts. The drivers stand side by side under the islands' buffers, fixed too.
# Left to the placer, which follows none of their clock nets, three of them went to the region's
# far ends, and the slices' clocks spread over 0.7 ns.
set clock_master [$db findMaster $::env(FLOOR_CLOCK_BUFFER)]
set driver_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] == $region_top && [$box xMin] < $clock_pin_x && [$box xMax] > $clock_pin_x} {
    set driver_row $row
  }
}
if {$driver_row eq ""} {
  error "no row of the top region under the slices' clock pins"
}
set driver_box [$driver_row getBBox]
set driver_site [[$driver_row getSite] getWidth]
set driver_x [expr {$clock_pin_x - 4 * [$clock_master getWidth]}]
set driver_x [expr {[$driver_box xMin] + ($driver_x - [$driver_box xMin]) / $driver_site * $driver_site}]
foreach slice $slices island $islands {
  lassign $island bottom top
  set row ""
  foreach candidate $island_rows {
    if {[[$candidate getBBox] yMin] >= $bottom && [[$candidate getBBox] yMax] <= $top} {
      set row $candidate
      break
    }
  }
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set x [expr {[$box xMin] + ($clock_pin_x - [$clock_master getWidth] / 2 - [$box xMin]) / $site_width * $site_width}]
  set inst [odb::dbInst_create $block $clock_master [$slice getName]_clock_buffer]
  set pin [$slice findITerm $::env(FLOOR_SLICE_CLOCK_PIN)]
  set trunk [$pin getNet]
  set mux [[$trunk getFirstOutput] getInst]
  if {[[$mux getMaster] getName] ne $::env(FLOOR_CLOCK_MUX)} {
    error "[$slice getName]'s clock pin is driven by [$mux getName], not by a $::env(FLOOR_CLOCK_MUX)"
  }
  set leaf [odb::dbNet_create $block [$slice getName]_clock]
  $pin disconnect
  $pin connect $leaf
  [$inst findITerm A] connect $trunk
  [$inst findITerm X] connect $leaf
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus "FIRM"
  $inst setDoNotTouch 1

  set mux_x [expr {$x - ([[$mux getMaster] getWidth] + $site_width - 1) / $site_width * $site_width}]
  $mux setOrient [$row getOrient]
  $mux setLocation $mux_x [$box yMin]
  $mux setPlacementStatus "FIRM"
  puts $report "clock mux [$mux getName] and buffer [$inst getName] at [format %.2f [expr {double($mux_x) / $dbu}]] [format %.2f [expr {double([$box yMin]) / $dbu}]]"

  # the kept mux is held untouched again once its inputs are on their trunks
  $mux setDoNotTouch 0
  foreach input {A0 A1} kind {clock test_clock} {
    set iterm [$mux findITerm $input]
    set source [$iterm getNet]
    set driver [odb::dbInst_create $block $clock_master [$slice getName]_${kind}_driver]
    set trunk_net [odb::dbNet_create $block [$slice getName]_${kind}_trunk]
    $iterm disconnect
    $iterm connect $trunk_net
    [$driver findITerm A] connect $source
    [$driver findITerm X] connect $trunk_net
    $driver setOrient [$driver_row getOrient]
    $driver setLocation $driver_x [$driver_box yMin]
    $driver setPlacementStatus "FIRM"
    $driver setDoNotTouch 1
    $trunk_net setDoNotTouch 1
    set driver_x [expr {$driver_x + [$clock_master getWidth]}]
  }
  $mux setDoNotTouch 1
}

# The rest of the columns and the islands is filled at once, so no other cell is placed there.
# Cells that went there before, repeaters, hold buffers and flops among them, drew long wires
# and clock paths up the margins.
set fill_masters [lmap name $::env(FLOOR_COLUMN_FILL) {$db findMaster $name}]
set fills 0
foreach row [concat [lmap entry $column_row_list {lindex $entry 2}] $island_rows] {
  set box [$row getBBox]
  set low [$box xMin]
  set high [$box xMax]
  set taken {}
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "NONE" && [$inst_box yMin] == [$box yMin]
        && [$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax]} {
      lappend taken [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
  lappend taken [list $high $high]
  set x $low
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span start end
    foreach master $fill_masters {
      while {$x + [$master getWidth] <= min($start, $high)} {
        set fill [odb::dbInst_create $block $master column_fill_[incr fills]]
        $fill setOrient [$row getOrient]
        $fill setLocation $x [$box yMin]
        $fill setPlacementStatus "FIRM"
        set x [expr {$x + [$master getWidth]}]
      }
    }
    set x [expr {max($x, $end)}]
  }
}

# Scan ports of the top's own chains go in pairs from west to east, as in the slice; the slices'
# scan ports and the APB, TAP, clock and reset ports share the rest of the south edge.
set slot [expr {$slices_width / $::env(SCAN_CHAINS)}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  set south [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $south [lindex $pair 0]] [lindex $pair 1]]
  set x0 [expr {$margin_x + $chain * $slot}]
  set_io_pin_constraint -pin_names $pair -region [format bottom:%.2f-%.2f $x0 [expr {$x0 + $slot}]]
}
# The test clocks enter beside clk, so that the clock controller sits at the middle, below the
# slices' clock pins, and its trunks climb the centreline.
set test_clocks [lsearch -all -inline -glob $south {test_clk*}]
set south [lsearch -all -inline -not -glob $south {test_clk*}]
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $test_clocks -region [format bottom:%.2f-%.2f [expr {$centre - 30}] [expr {$centre + 30}]]

# South pins stay under the slices, so that wires to slices 1 to 3 climb over them on TopMetal1
# rather than up the side columns.
set_io_pin_constraint -pin_names $south -region [format bottom:%.2f-%.2f $margin_x [expr {$margin_x + $slices_width}]]
place_pin -pin_name clk -layer $::env(FLOOR_PIN_LAYER_V) -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
place_pins -hor_layers $::env(FLOOR_PIN_LAYER_H) -ver_layers $::env(FLOOR_PIN_LAYER_V)

# Once chip integration holds the abstract, every signal pin keeps its layer and place from a file.
if {$::env(FLOOR_PIN_PLACES) ne ""} {
  source [file join [file dirname [info script]] pin_places.tcl]
  puts $report "pins kept                  [llength $placed], each on its layer and place in $::env(FLOOR_PIN_PLACES)"
}

puts $report "pins                       $edge_pins west and east beside the slice pins, [expr {[llength $south] + 2 * $::env(SCAN_CHAINS) + 1}] south"
puts $report "row segments in the columns $column_rows, each port buffer fixed in the one nearest its slice pin, $fills fill cells in the rest"
close $report
