# Release 1.4 on the routed 1.3 slice: the lock rule's gates and registers, from the list that
# eco/derive_change.py wrote (LOCK_GATES), placed beside the cells that they join.

source $::env(LOCK_GATES)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "ECO: no net $name in the routed slice"
  }
  return $net
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

proc flop_master {inst} {
  return [string match "sg13g2_sdfrbpq*" [[$inst getMaster] getName]]
}

# Root of a clock net through the tree's buffers: the clk port or a clock gate
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match "sg13g2_*gcp*" $master]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# nets and gates
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set new_cells {}
foreach gate $eco_gates {
  lassign $gate name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin connection} $pins {
    lassign $connection kind net_name
    if {$kind eq "tie"} {
      error "ECO: $name needs a constant on $pin"
    }
    connect $inst $pin [find_net $net_name]
  }
  lappend new_cells $inst
}

# Registers: new scan flops with the clock, reset and scan enable of the nearest flop on the same
# clock root, and the changed register's data pin moved to its new logic.
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set new_flops {}
foreach register $eco_registers {
  lassign $register name kind d_connection q_net clock_root_name master_name
  lassign $d_connection d_kind d_net
  if {$kind eq "changed"} {
    set inst [$block findInst [escaped $name]]
    if {$inst eq "NULL"} {
      error "ECO: no register $name in the routed slice"
    }
    [$inst findITerm D] disconnect
    connect $inst D [find_net $d_net]
    continue
  }
  set inst [odb::dbInst_create $block $scan_master [escaped $name]]
  connect $inst D [find_net $d_net]
  connect $inst Q [find_net $q_net]
  lappend new_flops [list $inst $clock_root_name]
  lappend new_cells $inst
}

# Place each new cell at the middle of the placed pins on its nets, those of other new cells once
# they have a place.
proc place_at_pins {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] in {NONE UNPLACED}} continue
      lassign [$other getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return 0
  }
  $inst setLocation [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
  return 1
}

set waiting $new_cells
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
  set still {}
  foreach inst $waiting {
    if {![place_at_pins $inst]} {
      lappend still $inst
    }
  }
  set waiting $still
}
if {[llength $waiting]} {
  error "ECO: [llength $waiting] new cells join no placed pin"
}

# the routed flops by clock root, for the new flops' clock, reset and scan enable
set flops_by_root {}
foreach inst [$block getInsts] {
  if {![flop_master $inst] || [lsearch -exact $new_cells $inst] >= 0} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} continue
  dict lappend flops_by_root [clock_root $clock] $inst
}

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# The net on a pin of the nearest flop whose net still has room for one more load
proc loads_of {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc net_with_room {inst pin candidates {reach_um 0}} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [$inst getLocation] x y
  set ranked {}
  foreach other $candidates {
    lassign [$other getLocation] other_x other_y
    lappend ranked [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
  }
  foreach entry [lsort -integer -index 0 $ranked] {
    if {$reach_um > 0 && [lindex $entry 0] > $reach_um * $dbu} {
      return ""
    }
    set net [[[lindex $entry 1] findITerm $pin] getNet]
    if {[loads_of $net] < $::env(LOCK_FANOUT_LIMIT)} {
      return $net
    }
  }
  if {$reach_um > 0} {
    return ""
  }
  error "ECO: no $pin net with room near [$inst getName]"
}

# scan chains as stitched, from the routed flow's record
set chains {}
set chain_file [open $::env(LOCK_SCAN_CHAINS) r]
set chain ""
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\S+)} $line -> index scan_in scan_out]} {
    set chain $index
    dict set chains $chain [list $scan_in $scan_out {}]
  } elseif {[string trim $line] ne ""} {
    set entry [dict get $chains $chain]
    lset entry 2 [concat [lindex $entry 2] [list [string trim $line]]]
    dict set chains $chain $entry
  }
}
close $chain_file

set stitched {}
set unclocked {}
foreach entry $new_flops {
  lassign $entry inst root_name
  set root [expr {$root_name eq "clk" ? "clk" : $root_name}]
  if {![dict exists $flops_by_root $root]} {
    error "ECO: no routed flop on clock root $root for [$inst getName]"
  }
  set candidates [dict get $flops_by_root $root]
  set neighbour [nearest $inst $candidates]
  set clock [net_with_room $inst CLK $candidates $::env(LOCK_CLOCK_REACH)]
  if {$clock eq ""} {
    dict lappend unclocked $root $inst
  } else {
    connect $inst CLK $clock
  }
  foreach pin {RESET_B SCE} {
    connect $inst $pin [net_with_room $inst $pin $candidates]
  }

  # Insert the flop after its neighbour in that neighbour's chain: it takes the neighbour's
  # output as scan input, and the flop that followed takes the new flop's output.
  set neighbour_name [$neighbour getName]
  set found ""
  dict for {index chain_entry} $chains {
    set position [lsearch -exact [lindex $chain_entry 2] $neighbour_name]
    if {$position >= 0} {
      set found [list $index $position]
    }
  }
  if {$found eq ""} {
    error "ECO: $neighbour_name is in no scan chain"
  }
  lassign $found index position
  set chain_entry [dict get $chains $index]
  set members [lindex $chain_entry 2]
  if {[llength $members] >= $::env(LOCK_CHAIN_LIMIT)} {
    error "ECO: chain $index is full"
  }

  # A neighbour that ends its chain hands the place to the flop before it.
  if {$position + 1 == [llength $members]} {
    incr position -1
    set neighbour [$block findInst [lindex $members $position]]
  }
  connect $inst SCD [[$neighbour findITerm Q] getNet]
  set follower [$block findInst [lindex $members [expr {$position + 1}]]]
  [$follower findITerm SCD] disconnect
  connect $follower SCD [[$inst findITerm Q] getNet]
  lset chain_entry 2 [linsert $members [expr {$position + 1}] [$inst getName]]
  dict set chains $index $chain_entry
  lappend stitched [list [$inst getName] $index [$neighbour getName]]
}

# New flops without a leaf in reach get a leaf buffer of their own, a copy of the nearest leaf's
# buffer on the same branch, so that their clock arrives as their neighbours' does.
set clock_buffers {}
dict for {root flops} $unclocked {
  set neighbour [nearest [lindex $flops 0] [dict get $flops_by_root $root]]
  set leaf_driver ""
  foreach iterm [[[$neighbour findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq "" || [[$leaf_driver findITerm A] getNet] eq "NULL"} {
    error "ECO: the leaf of [$neighbour getName] has no buffer to copy"
  }
  set branch [[$leaf_driver findITerm A] getNet]
  if {[loads_of $branch] >= $::env(LOCK_FANOUT_LIMIT)} {
    error "ECO: no room on [$branch getName] for a leaf buffer"
  }
  set name eco_lock_clock_[llength $clock_buffers]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
  set leaf [odb::dbNet_create $block ${name}_net]
  $leaf setSigType CLOCK
  set rule [[[$neighbour findITerm CLK] getNet] getNonDefaultRule]
  if {$rule ne "NULL"} {
    $leaf setNonDefaultRule $rule
  }
  connect $buffer A $branch
  foreach mterm [[$leaf_driver getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      connect $buffer [$mterm getName] $leaf
    }
  }
  set xs {}
  set ys {}
  foreach flop $flops {
    connect $flop CLK $leaf
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $buffer setLocation [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  lappend clock_buffers [list $name [[$leaf_driver getMaster] getName] [$branch getName] [llength $flops]]
}

# Dead gates: cells whose outputs drive nothing once the changed registers take their new logic
set ::eco_removed {}
set ::eco_removed_nets {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [flop_master $inst] || [lsearch -exact $new_cells $inst] >= 0} continue
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        set used 1
      }
    }
    if {$outputs && !$used} {
      lappend ::eco_removed [$inst getName]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend ::eco_removed_nets [$net getName]
        }
      }
      odb::dbInst_destroy $inst
      set sweeping 1
    }
  }
}

foreach name [lsort -unique $::eco_removed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# scan chains after the ECO, in the routed flow's two formats
set report [open $::env(REPORTS)/scan_chains.txt w]
set summary [open $::env(REPORTS)/scan_chains.rpt w]
dict for {index chain_entry} $chains {
  lassign $chain_entry scan_in scan_out members
  puts $report "chain $index $scan_in $scan_out"
  foreach member $members {
    puts $report "  $member"
  }
  puts $summary [format "chain %d  %d flops  domain clk  first %s  last %s" $index [llength $members] \
    [lindex $members 0] [lindex $members end]]
}
close $report
close $summary

puts "ECO: [llength $new_cells] cells added ([llength $new_flops] scan flops), [llength $::eco_removed] dead gates removed"
foreach entry $clock_buffers {
  lassign $entry name master branch count
  puts "ECO: $name ($master) on [escaped $branch] clocks $count new flops"
}
foreach entry $stitched {
  lassign $entry name index neighbour
  puts "ECO: $name in chain $index after $neighbour"
}
foreach name $::eco_removed {
  puts "ECO: removed $name"
}
