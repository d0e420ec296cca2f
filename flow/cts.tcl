set ::clock_tree_built 0
source [file join [file dirname [info script]] open_corners.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]

# A buffer at each port that switches, as sign-off asks; the placement stage's repairs left
# about half of the ports without one.
buffer_ports

# An input that repair left driving several cells gets a buffer of its own in front of them,
# here and again after the repairs below.
proc buffer_shared_inputs {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $::env(CLOCK_PORT)
        || $net eq "NULL" || [llength [$net getITerms]] <= 1} continue
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -buffer_name port_buffer -net_name port_net
  }
}
buffer_shared_inputs
detailed_placement

# Clock tree to every flop and to the four clock pins of each SRAM. The Liberty fanout limit
# of 8 binds the tree too, so no leaf cluster is larger.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)
report_cts -out_file $::env(REPORTS)/cts.rpt

# A clock of few registers can come out with its port driving every leaf buffer, more than the
# fanout limit. Such a port gets a level of its own, the leaves split by position.
foreach port $::env(CLOCK_PORT) {
  set net [[$block findBTerm $port] getNet]
  set loads [lsort -command {apply {{a b} {expr {[[[$a getInst] getBBox] xMin] - [[[$b getInst] getBBox] xMin]}}}} \
    [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]]
  if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} continue
  set groups [expr {int(ceil(double([llength $loads]) / $::env(CTS_CLUSTER_SIZE)))}]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set pins [lmap iterm [lrange $loads $first [expr {$first + $size - 1}]] {get_pins [$iterm getName]}]
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins $pins \
      -buffer_name clock_root_[string map {[ _ ] _} $port] -net_name clock_root_[string map {[ _ ] _} $port]
  }
  puts "$port: [llength $loads] loads under $groups new root buffers"
}

# Early branch for the input registers of CTS_EARLY_PORTS. In shift the top counts these ports
# from the clock controller's output, before the slice's whole tree, so every such input needed
# hold delay at the top. These registers come off their leaves and hang on a branch of two levels
# from the net CTS_EARLY_LEVELS + 2 buffers above their leaves: trunk buffers, each driving up to
# a cluster's worth of leaf buffers, each driving up to a cluster's worth of registers. They are
# clocked that many levels before the rest, which sign-off's rule for port registers bounds.
if {$::env(CTS_EARLY_PORTS) ne ""} {
  proc is_buffer {inst} {
    expr {[[$inst getMaster] getType] eq "CORE" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]}
  }
  proc loads_of {net} {
    lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }
  }
  proc driver_input {inst} {
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        return $iterm
      }
    }
    error "no clock input on [$inst getName]"
  }

  # registers whose data comes from the ports through buffers only
  set early {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    if {![llength [lmap pattern $::env(CTS_EARLY_PORTS) {
      if {![string match $pattern [$bterm getName]]} continue
      set pattern
    }]]} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          if {[lsearch -exact $early $inst] < 0} {
            lappend early $inst
          }
        } elseif {[is_buffer $inst]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
  }

  # The tree net that each register's trunk hangs on. A register with a clock gate or fewer
  # buffers than that between it and the port stays where it is, since the branch would bypass
  # the gate.
  set levels [expr {$::env(CTS_EARLY_LEVELS) + 2}]
  set by_ancestor {}
  set kept {}
  foreach inst $early {
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < $levels} {incr level} {
      set driver [$net getFirstOutput]
      if {[llength [$net getBTerms]] || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        set net ""
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq ""} {
      lappend kept [$inst getName]
      continue
    }
    dict lappend by_ancestor [$net getName] $inst
  }
  set early [concat {*}[dict values $by_ancestor]]
  if {[llength $kept]} {
    puts "early branch: [llength $kept] registers kept on the tree, gated or near the port: $kept"
  }

  # off the leaves, and leaf buffers left without loads taken out
  foreach inst $early {
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    $iterm disconnect
    while {[llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0} {
      set buffer [[$net getFirstOutput] getInst]
      set input [driver_input $buffer]
      set above [$input getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $above
    }
  }

  # clusters by position, west to east, and a buffer at the centre of each
  proc by_x {a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }
  proc place_at_centre {buffer loads} {
    set x 0
    set y 0
    foreach load $loads {
      lassign [$load getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set x [expr {$x / [llength $loads] / [$site getWidth] * [$site getWidth]}]
    set y [expr {$y / [llength $loads] / [$site getHeight] * [$site getHeight]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  proc early_buffer {master name loads pin} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach load $loads {
      [$load findITerm $pin] connect $net
    }
    place_at_centre $buffer $loads
    return $buffer
  }
  set size $::env(CTS_CLUSTER_SIZE)
  set leaves 0
  set trunks 0
  dict for {trunk_net_name members} $by_ancestor {
    set registers [lsort -command by_x $members]
    set branch_leaves {}
    for {set first 0} {$first < [llength $registers]} {incr first $size} {
      lappend branch_leaves [early_buffer $::env(CTS_EARLY_LEAF_BUFFER) early_leaf_$leaves \
        [lrange $registers $first [expr {$first + $size - 1}]] CLK]
      incr leaves
    }
    for {set first 0} {$first < [llength $branch_leaves]} {incr first $size} {
      set trunk [early_buffer $::env(CTS_EARLY_TRUNK_BUFFER) early_trunk_$trunks \
        [lrange $branch_leaves $first [expr {$first + $size - 1}]] A]
      [$trunk findITerm A] connect [$block findNet $trunk_net_name]
      incr trunks
    }
  }
  puts "early branch: [llength $early] registers under $leaves leaves and $trunks trunks on [dict keys $by_ancestor]"
}

# constraints again, so the port budgets count from the mean arrival at the registers
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# Room for hold buffers beside the blocks: fill placed with the floorplan is taken out of a strip
# along each block's edge, now that the repairs that add repeaters are done.
if {$::env(HOLD_ROOM_WIDTH) ne ""} {
  set room [expr {round($::env(HOLD_ROOM_WIDTH) * $dbu)}]
  set edges [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getBBox
  }]
  set fills [lmap inst [$block getInsts] {
    if {![string match $::env(HOLD_ROOM_FILL) [$inst getName]]} continue
    set inst
  }]
  set freed 0
  foreach inst $fills {
    set box [$inst getBBox]
    foreach edge $edges {
      if {[$box yMin] >= [$edge yMin] && [$box yMax] <= [$edge yMax]
          && ([$box xMin] >= [$edge xMin] - $room && [$box xMax] <= [$edge xMin]
              || [$box xMin] >= [$edge xMax] && [$box xMax] <= [$edge xMax] + $room)} {
        odb::dbInst_destroy $inst
        incr freed
        break
      }
    }
  }
  puts "hold room: $freed fill cells taken out"
}

# setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_hold $::env(CTS_HOLD_MARGIN)
if {$::env(CTS_RECOVER_PERCENT) ne ""} {
  repair_timing -recover_power $::env(CTS_RECOVER_PERCENT) -setup_margin $::env(CTS_SETUP_MARGIN)
  repair_hold $::env(CTS_HOLD_MARGIN)
}
buffer_shared_inputs

# A diode beside each input's port buffer. The level above sees only the pin, so its router
# cannot protect the gates behind it from a long wire; the diode does, and its area stands in
# the abstract.
if {$::env(PORT_DIODE) ne ""} {
  set diode_master [[ord::get_db] findMaster $::env(PORT_DIODE)]
  set diodes 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $::env(CLOCK_PORT)
        || $net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    set diode [odb::dbInst_create $block $diode_master port_diode_[string map {[ _ ] _} [$bterm getName]]]
    $diode setLocation {*}[$buffer getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
  global_connect
  puts "port diodes: $diodes"
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts
report_hold_buffers cts
require_timing_met $::env(TIMING_CARRIED)
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] clock_checks.tcl]

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
