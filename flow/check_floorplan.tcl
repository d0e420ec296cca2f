# Holds a placed DEF and the flow's settings to the floorplan and scan targets. Every miss is
# listed, and any miss ends the run with an error.

set_thread_count $::env(THREADS)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set misses {}
set passes 0
proc judge {ok text} {
  global misses passes
  if {$ok} {
    incr passes
  } else {
    lappend misses $text
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# routing layers and supply pins
lassign [split $::env(FLOOR_ROUTING_LAYERS) -] lowest highest
judge [expr {$highest eq $::env(CHECK_TOP_LAYER)}] "signal routing ends on $highest, not $::env(CHECK_TOP_LAYER)"
set top_level [[$tech findLayer $::env(CHECK_TOP_LAYER)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        judge [expr {[$layer getName] eq $::env(CHECK_SUPPLY_LAYER)}] "supply pin [$bterm getName] on [$layer getName]"
      } else {
        judge [expr {[$layer getRoutingLevel] <= $top_level}] "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}

# utilization: cells and macros over the core, and the flow's own figure
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set utilization [expr {100.0 * $area / $core_area}]
if {$::env(CHECK_UTILIZATION) ne ""} {
  judge [expr {$::env(FLOOR_UTILIZATION) == $::env(CHECK_UTILIZATION)}] \
    "the flow sizes the core for $::env(FLOOR_UTILIZATION) %, not $::env(CHECK_UTILIZATION) %"
  judge [expr {abs($utilization - $::env(CHECK_UTILIZATION)) <= $::env(CHECK_UTILIZATION_TOLERANCE)}] \
    "utilization [format %.1f $utilization] %, not $::env(CHECK_UTILIZATION) +/- $::env(CHECK_UTILIZATION_TOLERANCE) %"
}

# macros: orientation, the north edge of the core, and the rows kept clear beside them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(CHECK_MACROS)} {
    lappend macros $inst
  }
}
judge [expr {[llength $macros] == $::env(CHECK_MACRO_COUNT)}] "[llength $macros] macros, not $::env(CHECK_MACRO_COUNT)"
set halo [expr {round($::env(FLOOR_MACRO_HALO) * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  judge [expr {[$inst getOrient] eq "R0"}] "macro $name in [$inst getOrient], not R0"
  judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro $name is not fixed"
  if {$::env(CHECK_MACRO_EDGE) eq "north"} {
    judge [expr {[$core yMax] - [$box yMax] >= 0 && [$core yMax] - [$box yMax] < $row_height}] \
      "macro $name is not at the north edge of the core"
    judge [expr {2 * [$box xMin] >= [$core xMin] + [$core xMax]}] "macro $name is not in the east half"
  }
  set close_rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]
        && [$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo} {
      incr close_rows
    }
  }
  judge [expr {$close_rows == 0}] "$close_rows rows lie within the halo of $name"
}

# keep-out under the pin edges: a fence region holding only the capture registers
if {$::env(FLOOR_CAPTURE_CHANNEL) ne ""} {
  set region [$block findRegion capture_channel]
  judge [expr {$region ne "NULL"}] "no capture_channel region"
  if {$region ne "NULL"} {
    judge [expr {[$region getRegionType] eq "EXCLUSIVE"}] "capture_channel is [$region getRegionType], not a fence"
    set channel [expr {round($::env(FLOOR_CAPTURE_CHANNEL) * $dbu)}]
    set boxes [$region getBoundaries]
    judge [expr {[llength $boxes] == [llength $macros]}] "capture_channel has [llength $boxes] boxes for [llength $macros] macros"
    set members {}
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        dict set members [$inst getName] 1
      }
    }
    judge [expr {[dict size $members] > 0}] "no capture register in the channel"
    foreach box $boxes {
      set under 0
      foreach inst $macros {
        set macro_box [$inst getBBox]
        if {[$box yMax] == [$macro_box yMin] && [$box xMin] == [$macro_box xMin] && [$box xMax] == [$macro_box xMax]
            && [$box yMax] - [$box yMin] == $channel} {
          set under 1
        }
      }
      judge $under "channel box at ([$box xMin] [$box yMin]) is not the $::env(FLOOR_CAPTURE_CHANNEL) um under a macro's pin edge"
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set cell_box [$inst getBBox]
      foreach box $boxes {
        if {[$cell_box xMin] < [$box xMax] && [$cell_box xMax] > [$box xMin]
            && [$cell_box yMin] < [$box yMax] && [$cell_box yMax] > [$box yMin]} {
          judge [dict exists $members [$inst getName]] "cell [$inst getName] stands in the capture channel"
        }
      }
    }
  }
}

# pin sides: each pattern of CHECK_PIN_SIDES on its edge, the clock at the middle of the south edge
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern edge} $::env(CHECK_PIN_SIDES) {
    if {$wanted eq "" && [string match $pattern $name]} {
      set wanted $edge
    }
  }
  judge [expr {$side eq $wanted}] "pin $name on the $side edge, not $wanted"
  dict set sides $name [list $side [$box xCenter] [$box yCenter]]
}
if {[dict exists $sides clk]} {
  set clock_x [lindex [dict get $sides clk] 1]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  judge [expr {abs($clock_x - $middle) <= $::env(CHECK_CLOCK_WINDOW) * $dbu}] \
    "clk at x [expr {$clock_x / $dbu}], over $::env(CHECK_CLOCK_WINDOW) um from the middle"
}

# scan chains: traced from scan_in[i] through SCD and Q, and buffers between, to scan_out[i]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}
set chained 0
set longest 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
    judge 0 "chain $chain has no connected scan port pair"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set ended 0
  while {!$ended && $net ne ""} {
    # the next scan data pin or the scan output, behind the buffers that repair put on this net
    set queue [list $net]
    set next_flops {}
    while {[llength $queue]} {
      set queue [lassign $queue current]
      if {[lsearch -exact [lmap bterm [$current getBTerms] {$bterm getName}] [$scan_out getName]] >= 0} {
        set ended 1
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend next_flops $inst
        } elseif {[$iterm isInputSignal] && ([string match *buf* $master] || [string match *inv* $master])} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
    set net ""
    if {$ended} {
      judge [expr {[llength $next_flops] == 0}] "chain $chain goes on past scan_out\[$chain\]"
      break
    }
    if {[llength $next_flops] != 1} {
      judge 0 "chain $chain forks or stops after [llength $next_flops == 0 ? "$length flops" : "$length flops into [llength $next_flops]"]"
      break
    }
    set last [lindex $next_flops 0]
    if {[dict get $scan_flops [$last getName]]} {
      judge 0 "flop [$last getName] sits in two chains"
      break
    }
    dict set scan_flops [$last getName] 1
    incr length
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net ""
    }
  }
  judge $ended "chain $chain does not reach scan_out\[$chain\]"
  judge [expr {$length <= $::env(SCAN_MAX_LENGTH)}] "chain $chain holds $length flops, over $::env(SCAN_MAX_LENGTH)"
  if {$last ne ""} {
    judge [expr {![string match $::env(SCAN_SYNC_FIRST) [$last getName]]}] "chain $chain ends on synchronizer stage [$last getName]"
  }
  incr chained $length
  set longest [expr {max($longest, $length)}]
}
set unchained [lmap {name done} $scan_flops {
  if {$done} continue
  set name
}]
judge [expr {[llength $unchained] == 0}] "[llength $unchained] scan flops in no chain, such as [lindex $unchained 0]"

# slice chains at the top: each pair of top ports reaches the scan pins of one slice, through
# buffers and inverters at most
foreach {pattern first} $::env(CHECK_GROUP_PORTS) {
  for {set i 0} {$i < $::env(CHECK_GROUP_CHAINS)} {incr i} {
    set port [expr {$first + $i}]
    set found 0
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    while {!$found && $net ne "NULL"} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match $pattern [$inst getName]] && [[$iterm getMTerm] getName] eq "scan_in\[$i\]"} {
          set found 1
        } elseif {[$iterm isInputSignal] && [regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
          set next [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
        }
      }
      set net $next
    }
    judge $found "scan_in\[$port\] does not reach $pattern/scan_in\[$i\]"

    set found 0
    set net [[$block findBTerm "scan_out\[$port\]"] getNet]
    while {!$found && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [$net getFirstOutput]
      set inst [$driver getInst]
      if {[string match $pattern [$inst getName]] && [[$driver getMTerm] getName] eq "scan_out\[$i\]"} {
        set found 1
      } elseif {[regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
      } else {
        set net "NULL"
      }
    }
    judge $found "scan_out\[$port\] is not driven by $pattern/scan_out\[$i\]"
  }
}

if {$::env(CHECK_UTILIZATION) ne ""} {
  puts "utilization [format %.1f $utilization] % of the core"
}
puts "[llength $macros] macros, $::env(SCAN_CHAINS) chains of up to $longest flops ($chained in all),\
  $passes checks passed, [llength $misses] missed"
if {[llength $misses]} {
  foreach miss $misses {
    puts "MISS: $miss"
  }
  error "[llength $misses] floorplan or scan targets missed"
}
