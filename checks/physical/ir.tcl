# Static IR drop and per-segment currents of one level's supply grid at one load

source [file join [file dirname [info script]] open_def.tcl]

set out $::env(PHYS_OUT)
file mkdir $out
set level $::env(PHYS_LEVEL)
set supply $::env(PHYS_SUPPLY)
set nets [list $::env(PHYS_POWER_NET) $::env(PHYS_GROUND_NET)]
set misses {}

# Pin shapes of an instance's terminal in the level's coordinates, as {layer x0 y0 x1 y1}
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  lassign [$inst getLocation] base_x base_y
  set corners [list 0 0 $width $height]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      set turned {}
      foreach rect [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $corners] {
        lassign $rect x0 y0 x1 y1
        set points {}
        foreach {x y} [list $x0 $y0 $x1 $y1] {
          switch $orient {
            R0 { lappend points $x $y }
            R90 { lappend points [expr {-$y}] $x }
            R180 { lappend points [expr {-$x}] [expr {-$y}] }
            R270 { lappend points $y [expr {-$x}] }
            MY { lappend points [expr {-$x}] $y }
            MX { lappend points $x [expr {-$y}] }
            MXR90 { lappend points $y $x }
            MYR90 { lappend points [expr {-$y}] [expr {-$x}] }
          }
        }
        lassign $points a b c d
        lappend turned [list [expr {min($a, $c)}] [expr {min($b, $d)}] [expr {max($a, $c)}] [expr {max($b, $d)}]]
      }
      lassign $turned pin outline
      set dx [expr {$base_x - [lindex $outline 0]}]
      set dy [expr {$base_y - [lindex $outline 1]}]
      lappend boxes [list [[$box getTechLayer] getName] [expr {[lindex $pin 0] + $dx}] [expr {[lindex $pin 1] + $dy}] \
        [expr {[lindex $pin 2] + $dx}] [expr {[lindex $pin 3] + $dy}]]
    }
  }
  return $boxes
}

# A cell of 1 um on the slices' pin layer, whose one pin carries a load
if {$level eq "top"} {
  set lef [open $out/load.lef w]
  puts $lef "VERSION 5.8 ;\nMACRO phys_load\n  CLASS CORE ;\n  SIZE 1 BY 1 ;"
  puts $lef "  PIN P\n    DIRECTION INOUT ;\n    PORT\n      LAYER $::env(PHYS_SLICE_PIN_LAYER) ;\n        RECT 0 0 1 1 ;"
  puts $lef "    END\n  END P\nEND phys_load\nEND LIBRARY"
  close $lef
  read_lef -library $out/load.lef
}

# Slices as loads
# A slice's current enters its supply pins where its own grid draws it, which the slice's analysis
# gives as the current of every via below the pins. These currents become loads along the pins.
# The slices' supply terminals are taken off the nets, since the solver would join all pins of a
# terminal through links of 1 mOhm, a short across the slice that its metal does not have. Their
# pin shapes stay as wires of the net.
if {$level eq "top"} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PHYS_SLICE_MASTER)} {
      lappend slices $inst
    }
  }
  set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
  if {[llength $slices] != $::env(PHYS_SLICE_COUNT)} {
    error "[llength $slices] slices, not $::env(PHYS_SLICE_COUNT)"
  }

  set load_master [[ord::get_db] findMaster phys_load]
  if {$load_master eq "NULL"} {
    error "no load cell; read_lef [file join $out load.lef] before the timing libraries"
  }
  set load_size [$load_master getWidth]

  set bin [expr {round($::env(PHYS_LOAD_BIN) * $dbu)}]
  set load_count 0
  foreach slice $slices {
    set name [$slice getName]
    lassign [$slice getLocation] slice_x slice_y
    if {[$slice getOrient] ne "R0"} {
      error "$name is placed in [$slice getOrient]; the loads are placed for R0 only"
    }
    foreach iterm [$slice getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        continue
      }
      set wire [odb::dbSWire_create $net ROUTED]
      foreach box [pin_boxes $iterm] {
        lassign $box layer x0 y0 x1 y1
        odb::dbSBox_create $wire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
      }
      $iterm disconnect
    }

    foreach net $nets {
      set load_file [file join $::env(PHYS_SLICE_LOADS) $name $net.loads]
      set loads [open $load_file]
      set bins {}
      set total 0.0
      while {[gets $loads line] >= 0} {
        if {[string match #* $line]} {
          continue
        }
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
          error "$load_file: unparsed line '$line'"
        }
        lassign $line x y current
        set x [expr {round($x * $dbu) + $slice_x}]
        set y [expr {round($y * $dbu) + $slice_y}]
        set key "[expr {$x / $bin}],[expr {$y / $bin}]"
        if {![dict exists $bins $key]} {
          dict set bins $key {0.0 0.0 0.0}
        }
        lassign [dict get $bins $key] sum_x sum_y sum
        dict set bins $key [list [expr {$sum_x + $x * $current}] [expr {$sum_y + $y * $current}] [expr {$sum + $current}]]
        set total [expr {$total + $current}]
      }
      close $loads
      if {$total <= 0} {
        error "$load_file holds no current"
      }
      set net_db [$block findNet $net]
      dict for {key entry} $bins {
        lassign $entry sum_x sum_y sum
        if {$sum <= 0} {
          continue
        }
        set load [odb::dbInst_create $block $load_master "phys_load_${name}_${net}_[incr load_count]"]
        $load setOrigin [expr {round($sum_x / $sum) - $load_size / 2}] [expr {round($sum_y / $sum) - $load_size / 2}]
        $load setPlacementStatus PLACED
        [$load findITerm P] connect $net_db
        # The solver divides power by the supply to get current.
        set_pdnsim_inst_power -inst [$load getName] -power [expr {$sum * $supply}]
      }
      say [format "%s %s: %.3f mA in %d loads" $name $net [expr {1e3 * $total}] [dict size $bins]]
    }
  }
}

# Power of the cells
# At shift load the cells' power comes from the timing libraries and the shift simulation's
# switching activity, or from the stand-in. At functional load it is sign-off's power per
# instance, and no timing library is read, since the solver would add their power to it.
if {$::env(PHYS_LOAD) eq "shift"} {
  foreach liberty $::env(PHYS_LIBERTY) {
    read_liberty $liberty
  }
  if {$::env(PHYS_SPEF) ne ""} {
    read_spef $::env(PHYS_SPEF)
  }
  read_sdc $::env(PHYS_SDC)
  if {$::env(PHYS_ACTIVITY) eq "standin"} {
    # Stand-in: every net toggles once in each shift cycle, an upper bound for flops that shift
    # a new bit on every edge, and for logic without glitches behind them. It is given as a
    # density, since -activity with -clock gave one cell held by case analysis an infinite power.
    set density [expr {1.0 / [get_property [get_clocks $::env(PHYS_STANDIN_CLOCK)] period]}]
    set_power_activity -global -density $density -duty 0.5
    set_power_activity -input -density $density -duty 0.5
    say "activity: stand-in, every net once per $::env(PHYS_STANDIN_CLOCK) period"
  } else {
    # The simulation dumps nets, which read_vcd does not map to pins, so each net's density and
    # duty, taken from the dump beforehand, go on the pins and input ports of the net.
    set activity [open $::env(PHYS_ACTIVITY)]
    set annotated 0
    set unknown {}
    while {[gets $activity line] >= 0} {
      if {[string match #* $line]} {
        say "activity: [string range $line 2 end]"
        continue
      }
      lassign $line name density duty
      if {[llength $line] != 3 || ![string is double -strict $density] || ![string is double -strict $duty]} {
        error "$::env(PHYS_ACTIVITY): unparsed line '$line'"
      }
      set net [sta::find_net $name]
      if {$net eq "NULL"} {
        lappend unknown $name
        continue
      }
      # Nets that the dump holds constant have a duty of 0 or 1, kept just inside that range.
      set duty [expr {min(max($duty, 0.001), 0.999)}]
      set pins [get_pins -quiet -of_objects $net]
      if {[llength $pins]} {
        set_power_activity -pins $pins -density $density -duty $duty
      }
      set port [get_ports -quiet $name]
      if {[llength $port] && [get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density $density -duty $duty
      }
      incr annotated
    }
    close $activity
    set signal_nets 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        incr signal_nets
      }
    }
    set coverage [expr {100.0 * $annotated / $signal_nets}]
    say [format "activity of %d of %d signal nets (%.1f %%), %d nets of the dump not in the layout" \
      $annotated $signal_nets $coverage [llength $unknown]]
    if {$coverage < $::env(PHYS_ACTIVITY_COVERAGE)} {
      lappend misses [format "the dump gives the activity of %.1f %% of the nets, under %s %%; it was simulated on another netlist" \
        $coverage $::env(PHYS_ACTIVITY_COVERAGE)]
    }
  }
  report_power -digits 6 > $out/power.rpt
  set cell_power [lindex [sta::design_power [sta::cmd_scene]] 3]
} else {
  set tsv [open $::env(PHYS_POWER_TSV)]
  gets $tsv header
  if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
    error "$::env(PHYS_POWER_TSV): unexpected header '$header'"
  }
  set cell_power 0.0
  set listed {}
  set power_misses {}
  while {[gets $tsv line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields 0]
    set power [lindex $fields end]
    if {![string is double -strict $power]} {
      error "$::env(PHYS_POWER_TSV): unparsed line '$line'"
    }
    # The layout keeps the brackets of escaped names with backslashes, the list without.
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      lappend power_misses "instance $name of the power list is not in the layout"
      continue
    }
    dict set listed $name 1
    if {[[$inst getMaster] getName] eq $::env(PHYS_SLICE_MASTER)} {
      continue
    }
    if {$power > 0} {
      set_pdnsim_inst_power -inst [$inst getName] -power $power
      set cell_power [expr {$cell_power + $power}]
    }
  }
  close $tsv
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER" && [$master getName] ni [list $::env(PHYS_SLICE_MASTER) phys_load]
        && ![dict exists $listed [string map {\\ ""} [$inst getName]]]} {
      lappend power_misses "instance [$inst getName] has no power in $::env(PHYS_POWER_TSV)"
    }
  }
  if {[llength $power_misses]} {
    set count [llength $power_misses]
    finish [lrange $power_misses 0 9] "$count entries of the power list and the layout do not match, the first ten listed"
  }
  say "power: $::env(PHYS_POWER_TSV)"
}
say [format "cell power %.3f mW" [expr {1e3 * $cell_power}]]

foreach net $nets {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq $::env(PHYS_POWER_NET) ? $supply : 0.0}]
}

# Sources
# The slice is fed over its supply pins. The top is fed only at its taps: the pins of each net
# named NET_<edge><index>, which must be the specification's three on the north edge and three
# on the south edge.
set die [$block getDieArea]
set tap_misses {}
foreach net $nets {
  set vsrc ""
  if {$level eq "top"} {
    set vsrc $out/$net.vsrc
    set sources [open $vsrc w]
    set edges {north 0 south 0}
    foreach bterm [[$block findNet $net] getBTerms] {
      if {![regexp "^${net}_\[NS\]\[0-9\]+\$" [$bterm getName]]} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne $::env(PHYS_TAP_LAYER)} {
            lappend tap_misses "tap [$bterm getName] on [[$box getTechLayer] getName], not $::env(PHYS_TAP_LAYER)"
            continue
          }
          if {[$box yMax] == [$die yMax]} {
            dict incr edges north
          } elseif {[$box yMin] == [$die yMin]} {
            dict incr edges south
          } else {
            lappend tap_misses "tap [$bterm getName] is on neither the north nor the south edge"
            continue
          }
          set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          set size [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / double($dbu)}]
          puts $sources [format "%.3f, %.3f, %.3f, %s" $x $y $size [expr {$net eq $::env(PHYS_POWER_NET) ? $supply : 0.0}]]
          say [format "tap %s of %s at %.3f %.3f" [$bterm getName] $net $x $y]
        }
      }
    }
    close $sources
    dict for {edge count} $edges {
      if {$count != $::env(PHYS_TAPS_PER_EDGE)} {
        lappend tap_misses "$count taps of $net on the $edge edge, not $::env(PHYS_TAPS_PER_EDGE)"
      }
    }
  }
  if {[llength $tap_misses]} {
    finish $tap_misses "[llength $tap_misses] supply tap rules missed"
  }

  set options [list -net $net -enable_em -em_outfile $out/$net.current.csv -voltage_file $out/$net.voltage.csv]
  if {$vsrc ne ""} {
    lappend options -vsrc $vsrc
  }
  analyze_power_grid {*}$options
}

# Drops
# The solver's grid holds no voltage-dependent element, so the drop at 1.25 times the load is
# exactly 1.25 times the drop at the load, and the limits are read at that load. At functional
# load the drop is reported only, since sign-off judges it.
set scale $::env(PHYS_SCALE)
set judged [expr {$::env(PHYS_LIMIT_PCT) ne ""}]
set limit [expr {$judged ? $scale * $::env(PHYS_LIMIT_PCT) : "none"}]
set worst_by_net {}
set results [open $out/drop.txt w]
foreach net $nets {
  set voltages [open $out/$net.voltage.csv]
  gets $voltages header
  set worst {}
  set count 0
  while {[gets $voltages line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      error "$out/$net.voltage.csv: unparsed line '$line'"
    }
    set drop [expr {$net eq $::env(PHYS_POWER_NET) ? $supply - $voltage : $voltage}]
    set group [expr {[regexp {^phys_load_(.*)_[^_]+_[0-9]+$} $inst -> slice] ? $slice : "cells"}]
    if {![dict exists $worst $group] || $drop > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $drop $inst $x $y]
    }
    incr count
  }
  close $voltages
  if {$count == 0} {
    error "$out/$net.voltage.csv holds no terminal"
  }
  foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] drop inst x y
    set percent [expr {100.0 * $scale * $drop / $supply}]
    say [format "%s %-8s worst drop %.3f mV at the load, %.4f %% at %.2f times the load (limit %s %%), at %s %s (%s)" \
      $net $group [expr {1e3 * $drop}] $percent $scale $limit $x $y $inst]
    puts $results [format "%s %s %.6f" $net $group $percent]
    dict set worst_by_net $net $group $percent
    if {$judged && $percent > $limit} {
      lappend misses [format "%s drop %.4f %% at %s (%s) over %.3f %% at %.2f times the load" $net $percent $group $inst $limit $scale]
    }
  }
}
close $results

# The whole drop to a slice's cells: its own grid's worst and the top's worst at its pins
if {$level eq "top" && $judged} {
  set total_limit [expr {$scale * ($::env(PHYS_SLICE_LIMIT_PCT) + $::env(PHYS_LIMIT_PCT))}]
  foreach slice $slices {
    set name [$slice getName]
    set slice_drops [open [file join $::env(PHYS_SLICE_LOADS) $name drop.txt]]
    while {[gets $slice_drops line] >= 0} {
      lassign $line net group percent
      if {$group ne "cells"} {
        continue
      }
      set total [expr {$percent + [dict get $worst_by_net $net $name]}]
      say [format "%s %s whole drop %.4f %% at %.2f times the load (limit %.3f %%)" $net $name $total $scale $total_limit]
      if {$total > $total_limit} {
        lappend misses [format "%s whole drop to %s %.4f %%, over %.3f %%" $net $name $total $total_limit]
      }
    }
    close $slice_drops
  }
}

# Currents below the pins, for the top's loads: every via from the pin layer down
if {$level eq "slice"} {
  foreach net $nets {
    set currents [open $out/$net.current.csv]
    gets $currents header
    set loads [open $out/$net.loads w]
    puts $loads "# x y (um) and current (A) of each via below the $::env(PHYS_SLICE_PIN_LAYER) pins of $net"
    set total 0.0
    while {[gets $currents line] >= 0} {
      lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
      if {![string is double -strict $current]} {
        error "$out/$net.current.csv: unparsed line '$line'"
      }
      if {$layer0 ne $layer1 && $::env(PHYS_SLICE_PIN_LAYER) in [list $layer0 $layer1]} {
        set pin_end [expr {$layer1 eq $::env(PHYS_SLICE_PIN_LAYER) ? [list $x1 $y1] : [list $x0 $y0]}]
        puts $loads "[join $pin_end] $current"
        set total [expr {$total + $current}]
      }
    }
    close $currents
    close $loads
    say [format "%s current through the pins %.3f mA, against %.3f mA from the cell power" $net \
      [expr {1e3 * $total}] [expr {1e3 * $cell_power / $supply}]]
    if {abs($total - $cell_power / $supply) > 0.01 * $cell_power / $supply} {
      lappend misses "the currents below the pins of $net do not add up to the cell power"
    }
  }
}

# Shapes of the nets, for the current-density check
set shapes [open $out/shapes.txt w]
puts $shapes "# net, then R for wires and pins of the net, P for pins of cells and macros, C for via cuts;\
  layer x0 y0 x1 y1 in DBU of $dbu per um"
foreach net $nets {
  set net_db [$block findNet $net]
  foreach wire [$net_db getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] via_x via_y
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          set kind [expr {[$layer getType] eq "CUT" ? "C" : "R"}]
          puts $shapes "$net $kind [$layer getName] [expr {[$shape xMin] + $via_x}] [expr {[$shape yMin] + $via_y}]\
            [expr {[$shape xMax] + $via_x}] [expr {[$shape yMax] + $via_y}]"
        }
      } else {
        puts $shapes "$net R [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach iterm [$net_db getITerms] {
    foreach box [pin_boxes $iterm] {
      puts $shapes "$net P [join $box]"
    }
  }
  foreach bterm [$net_db getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $shapes "$net R [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $shapes

finish $misses "[llength $misses] IR limits missed"
