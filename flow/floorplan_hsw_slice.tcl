# Slice floorplan: data flow west to east, the two buffers at the north edge of the east half

# area as it will be placed: synthesized cells, the growth of the scan swap, and the macros
set db [ord::get_db]
set flop_master [$db findMaster $::env(SCAN_FLOP)]
set scan_master [$db findMaster $::env(SCAN_SWAP_TO)]
set scan_growth [expr {double([$scan_master getWidth] - [$flop_master getWidth]) * [$flop_master getHeight] / ($dbu * $dbu)}]

set cell_area 0.0
set macro_area 0.0
set flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master getName] eq $::env(SCAN_FLOP)} {
    incr flops
  }
  if {[$master getName] eq $::env(SRAM)} {
    lappend macros $inst
  }
}
if {[llength $macros] != 2} {
  error "expected two $::env(SRAM) in $::env(DESIGN), found [llength $macros]"
}

# outline on whole sites and rows
set site_width 0
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} {
    set site_width [expr {double([$site getWidth]) / $dbu}]
    set row_height [expr {double([$site getHeight]) / $dbu}]
    break
  }
}
if {$site_width == 0} {
  error "site $::env(SITE) not found"
}
set utilization [expr {$::env(FLOOR_UTILIZATION) / 100.0}]
set placed_area [expr {$cell_area + $flops * $scan_growth + $macro_area}]
set core_area [expr {$placed_area / $utilization}]
set core_width [expr {ceil(sqrt($core_area * $::env(FLOOR_ASPECT)) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# The outline is frozen once chip integration holds the abstract: a fixed core size then replaces
# the one derived above, which stays in the report for comparison.
set derived_core [format "%.2f x %.2f" $core_width $core_height]
if {$::env(FLOOR_CORE_SIZE) ne ""} {
  lassign $::env(FLOOR_CORE_SIZE) core_width core_height
}
set margin_x $::env(FLOOR_CORE_MARGIN_X)
set margin_y $::env(FLOOR_CORE_MARGIN_Y)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source [file join [file dirname [info script]] tracks.tcl]

set report [open $::env(REPORTS)/floorplan.rpt w]
puts $report "synthesized cell area      [format %.0f $cell_area] um2"
puts $report "flip-flops                 $flops, each [format %.3f $scan_growth] um2 larger as scan flops"
puts $report "macro area                 [format %.0f $macro_area] um2"
puts $report "placed area                [format %.0f $placed_area] um2 (cells + flops x growth + macros)"
puts $report "core area                  [format %.0f $core_area] um2 (placed area / $utilization)"
puts $report "core from the cells         $derived_core um (width = sqrt(core area x $::env(FLOOR_ASPECT)))"
puts $report "core                       [format %.2f $core_width] x [format %.2f $core_height] um[expr {$::env(FLOOR_CORE_SIZE) ne {} ? { (frozen outline)} : {}}]"
puts $report "die                        [format %.2f $die_width] x [format %.2f $die_height] um"
puts $report "utilization at this core   [format %.2f [expr {100.0 * $placed_area / ($core_width * $core_height)}]] %"

# buffers side by side at the north edge of the east half, in name order from west, pins facing south
set macros [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $macros]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set halo $::env(FLOOR_MACRO_HALO)
set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]
set macro_y [expr {$core_y1 - $macro_height}]
set east_x [expr {$core_x1 - $macro_width}]
set west_x [expr {$east_x - 2 * $halo - $macro_width}]
set snap_x [expr {$core_x0 + floor(($west_x - $core_x0) / $site_width) * $site_width}]
set shift [expr {$west_x - $snap_x}]
set macro_x [list [expr {$west_x - $shift}] [expr {$east_x - $shift}]]
if {[lindex $macro_x 0] < $core_x0 + 0.5 * $core_width} {
  error "the buffers do not fit in the east half of the core"
}
foreach inst $macros x $macro_x {
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts $report "macro [$inst getName]  at [format %.2f $x] [format %.2f $macro_y]  R0"
}

# No standard-cell rows within the halo beside the buffers; IHP has no tap cells to insert.
cut_rows -halo_width_x $halo -halo_width_y 0

# The channel under the pin edges holds only the capture registers of the read data. We find
# them as the flip-flops that read B_DOUT, and fence them into the channel.
set channel $::env(FLOOR_CAPTURE_CHANNEL)
set region [odb::dbRegion_create $block capture_channel]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region capture_registers]
set captures 0
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBox_create $region [$box xMin] [expr {[$box yMin] - round($channel * $dbu)}] [$box xMax] [$box yMin]
  foreach iterm [$inst getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set reader [$load getInst]
      if {[[$reader getMaster] getName] eq $::env(SCAN_FLOP) && [[$load getMTerm] getName] eq "D"} {
        $group addInst $reader
        incr captures
      }
    }
  }
}
puts $report "capture registers fenced   $captures, in a channel of $channel um under the buffers"
if {$captures == 0} {
  error "no capture register reads a buffer's B_DOUT"
}

# pins: demodulators west, framer east under the buffers, the rest and the clock south
set west {}
foreach branch {0 1} {
  foreach port {dm_valid dm_frame_start dm_cw_start dm_cw_end dm_cw_pass} {
    lappend west "$port\[$branch\]"
  }
  foreach port {dm_data dm_cw_mse} {
    for {set bit 0} {$bit < 16} {incr bit} {
      lappend west "$port\[[expr {16 * $branch + $bit}]\]"
    }
  }
}
set east {fr_valid fr_frame_start fr_cw_start fr_cw_pass fr_branch}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend east "fr_data\[$bit\]"
}
set scan {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk" || $name in [concat $west $east $scan]} {
    continue
  }
  lappend south $name
}

# Once chip integration holds the abstract, every signal pin keeps its layer and place from a file.
if {$::env(FLOOR_PIN_PLACES) eq ""} {
  set east_top [expr {$macro_y - $channel}]
  set_io_pin_constraint -pin_names $west -region left:* -group -order
  set_io_pin_constraint -pin_names $east -region [format right:%.2f-%.2f $core_y0 $east_top] -group -order
  set_io_pin_constraint -pin_names $south -region bottom:*

  # Scan ports go in pairs from west to east, one slot per chain, so that chain i can take
  # the i-th strip of flops when the chains are stitched by location.
  set slot [expr {$core_width / $::env(SCAN_CHAINS)}]
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set x0 [expr {$core_x0 + $chain * $slot}]
    set_io_pin_constraint -pin_names [lrange $scan [expr {2 * $chain}] [expr {2 * $chain + 1}]] \
      -region [format bottom:%.2f-%.2f $x0 [expr {$x0 + $slot}]]
  }
  place_pin -pin_name clk -layer $::env(FLOOR_PIN_LAYER_V) -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
  place_pins -hor_layers $::env(FLOOR_PIN_LAYER_H) -ver_layers $::env(FLOOR_PIN_LAYER_V)

  # South pins spread evenly along the edge, in the order found above, with clk kept in the middle
  # slot. The top's wires to slices 1 to 3 cross the slices below on TopMetal1, which has about two
  # tracks in 7 um, and crowded pins overflowed it.
  set south_pins {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$bterm getName] ne "clk" && [$bterm getSigType] ni {POWER GROUND} && [$box yMin] == 0} {
      lappend south_pins [list [$box xCenter] [$bterm getName]]
    }
  }
  set slots [expr {[llength $south_pins] + 1}]
  set slots [expr {$slots + 1 - $slots % 2}]
  set track_x 0.48
  set step [expr {floor($core_width / $slots / $track_x) * $track_x}]
  set first [expr {$die_width / 2 - ($slots - 1) / 2 * $step}]
  set index 0
  foreach pin [lsort -real -index 0 $south_pins] {
    if {$index == ($slots - 1) / 2} {
      incr index
    }
    place_pin -pin_name [lindex $pin 1] -layer $::env(FLOOR_PIN_LAYER_V) \
      -location [list [expr {$first + $index * $step}] 0] -force_to_die_boundary
    incr index
  }
  puts $report "south pins                 [llength $south_pins] and clk, [format %.2f $step] um apart"
} else {
  source [file join [file dirname [info script]] pin_places.tcl]
  puts $report "pins kept                  [llength $placed], each on its layer and place in $::env(FLOOR_PIN_PLACES)"
}

puts $report "pins                       [llength $west] west, [llength $east] east, [expr {[llength $south] + [llength $scan] + 1}] south with clk at x = [format %.2f [expr {$die_width / 2}]]"
close $report
