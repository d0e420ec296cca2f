# Top grid: TopMetal2 straps north to south over the whole die, each above a slice's TopMetal1
# supply strap of its net and joined to it along its length; TopMetal1 straps east to west in
# the channels; rails in the top region. All current from the taps to the slices stays in the
# top's own metal.

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLICE_MASTER)} {
    lappend slices $inst
  }
}
set slices [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
set core [$block getCoreArea]
set die [$block getDieArea]

# The slice's straps count from its core, which starts where its first row does.
set slice_block_x [expr {double([[[lindex $slices 0] getBBox] xMin]) / $dbu}]
set slice_core_x ""
foreach mterm [[[lindex $slices 0] getMaster] getMTerms] {
  if {[$mterm getName] eq $::env(POWER_NET)} {
    set first ""
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set centre [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        if {$first eq "" || $centre < $first} {
          set first $centre
        }
      }
    }
    set slice_core_x [expr {$first - $::env(SUPPLY_OFFSET)}]
  }
}
if {$slice_core_x eq ""} {
  error "the slice has no $::env(POWER_NET) pin"
}
set strap_offset [expr {$slice_block_x + $slice_core_x + $::env(SUPPLY_OFFSET) - double([$core xMin]) / $dbu}]

# pdngen draws straps along a layer's preferred direction: TopMetal2, which carries no signal
# here, stands upright for good, and TopMetal1 lies across only while the grid is built.
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
$top_metal2 setDirection VERTICAL
$top_metal1 setDirection HORIZONTAL

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_TOP_WIDTH) -pitch $::env(SUPPLY_PITCH) \
  -offset $strap_offset -starts_with POWER -extend_to_boundary

# TopMetal1 joins in the south and north margins and across each channel. None lies over the
# region's rows, where TopMetal1 would cut the rails' via stacks to TopMetal2.
set core_y [expr {double([$core yMin]) / $dbu}]
set region_top 0
set slice_box [[lindex $slices 0] getBBox]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [$slice_box xMin] && [$box xMax] > [$slice_box xMax]} {
    set region_top [expr {max($region_top, [$box yMax])}]
  }
}
# bands: the south margin below the top region, each channel, and the north margin
set region_bottom [$core yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [$slice_box xMin] && [$box xMax] > [$slice_box xMax]} {
    set region_bottom [expr {min($region_bottom, [$box yMin])}]
  }
}
set bands [list [list [expr {double([$core yMin]) / $dbu}] [expr {double($region_bottom) / $dbu}]]]
set below $region_top
foreach slice $slices {
  lappend bands [list [expr {double($below) / $dbu}] [expr {double([[$slice getBBox] yMin]) / $dbu}]]
  set below [[$slice getBBox] yMax]
}
lappend bands [list [expr {double($below) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
# The margins' joins, next to the taps, carry the current that spreads from each tap's strap to
# the others. They come in wider pairs, packed in the middle of the band: the Metal1 rails of the
# top region's first rows run parallel to them between the same straps and take a share of that
# current, the smaller the lower the joins' resistance.
foreach band $bands index [lsearch -all $bands *] {
  lassign $band bottom top
  set height [expr {$top - $bottom}]
  if {$index == 0 || $index == [llength $bands] - 1} {
    set width $::env(PDN_EDGE_JOIN_WIDTH)
    set spacing $::env(PDN_EDGE_JOIN_SPACING)
    set pairs $::env(PDN_EDGE_JOIN_PAIRS)
    set group [expr {2 * $pairs * $width + (2 * $pairs - 1) * $spacing}]
    set first [expr {$bottom + ($height - $group) / 2 - $::env(PDN_EDGE_JOIN_SHIFT)}]
    if {$first < $bottom || $spacing < 1.64} {
      error "the joins of the band at [format %.2f $bottom] um do not fit"
    }
    add_pdn_stripe -grid core -layer TopMetal1 -width $width -spacing $spacing -pitch [expr {2 * ($width + $spacing)}] \
      -offset [expr {$first + $width / 2 - $core_y}] -number_of_straps $pairs -starts_with POWER
    continue
  }

  # A pair of joins, VDD then VSS, across each channel, a quarter of its height from either edge.
  # The gaps at the edges let the wires that climb over the slices on TopMetal1 step down to
  # Metal5 and pass under the joins, and the island rows lie between the two.
  if {$height / 4 + $::env(PDN_JOIN_WIDTH) / 2 + 0.5 > $::env(FLOOR_CHANNEL_KEEP)} {
    error "the channel joins reach into the islands' rows"
  }
  if {$height / 2 - $::env(PDN_JOIN_WIDTH) < 1.64} {
    error "the joins in a band of [format %.2f $height] um stand too close"
  }
  add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_JOIN_WIDTH) -pitch $height \
    -offset [expr {$bottom - $core_y + $height / 4}] -number_of_straps 1 -starts_with POWER
}
add_pdn_connect -grid core -layers {Metal1 TopMetal2}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Side columns: a Metal4 pair down each, which feeds the column rows from the channel joins
set core_width [expr {double([$core dx]) / $dbu}]
set column_pair [expr {2 * $::env(PDN_COLUMN_WIDTH) + $::env(PDN_COLUMN_SPACING)}]
foreach offset [list $::env(PDN_COLUMN_OFFSET) [expr {$core_width - $::env(PDN_COLUMN_OFFSET) - $column_pair}]] {
  add_pdn_stripe -grid core -layer Metal4 -width $::env(PDN_COLUMN_WIDTH) -spacing $::env(PDN_COLUMN_SPACING) \
    -pitch [expr {$core_width / 2}] -offset $offset -number_of_straps 1 -starts_with POWER
}
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 TopMetal1}

define_pdn_grid -macro -name slices -cells $::env(SLICE_MASTER) -grid_over_pg_pins
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

pdngen
$top_metal1 setDirection VERTICAL

# Taps: a TopMetal2 pin on the die edge for each named figure, on the strap of the net nearest
# its share of the die width. These pins are the only sources of the top's grid.
set taps [open $::env(REPORTS)/supply_taps.rpt w]
puts $taps "# tap, net, layer, x and y of the feed point in um"
foreach net_name [list $::env(POWER_NET) $::env(GROUND_NET)] {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2" && [$wire yMax] == [$die yMax]} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  foreach {name share} $::env(PDN_TAPS) {
    set target [expr {$share * [$die xMax]}]
    set best [lindex [lsort -real -index 0 [lmap strap $straps {
      list [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2.0 - $target)}] {*}$strap
    }]] 0]
    lassign $best distance x0 x1
    set length [expr {round($::env(PDN_TAP_LENGTH) * $dbu)}]
    if {[string index $name 0] eq "N"} {
      set y0 [expr {[$die yMax] - $length}]
      set y1 [$die yMax]
    } else {
      set y0 [$die yMin]
      set y1 [expr {[$die yMin] + $length}]
    }
    set bterm [odb::dbBTerm_create $net ${net_name}_$name]
    $bterm setSigType [expr {$net_name eq $::env(POWER_NET) ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_metal2 $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    puts $taps [format "%s %s TopMetal2 %.3f %.3f" ${net_name}_$name $net_name \
      [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  }
}
close $taps
