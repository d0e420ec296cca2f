# Release 1.1 on the routed 1.0 slice: each SRAM enable pin held low while test_mode is high

set ::clock_tree_built 1
source flow/open_corners.tcl
source flow/stage_reports.tcl

# every cell and its place as the 1.0 layout has them
set frozen {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set frozen [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}

remove_fillers
global_route -start_incremental

# test_mode as it leaves its port buffer
set port_net [[$block findBTerm test_mode] getNet]
set test_net ""
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
    set test_net [[[$iterm getInst] findITerm X] getNet]
  }
}
if {$test_net eq ""} {
  error "no buffer of the test_mode port"
}

# A buffer of test_mode beside each macro's enable pins, a gate in front of each pin, and the
# enable's old net on the gate's inverted input: Y = enable and not test_mode.
set gate_master [[ord::get_db] findMaster $::env(IDLE_GATE)]
set buffer_master [[ord::get_db] findMaster $::env(IDLE_TEST_BUFFER)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set added {}
set touched [list $test_net]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $::env(SRAM)} continue
  set name [string map {. _} [$macro getName]]
  set below [expr {[[$macro getBBox] yMin] - round($::env(FLOOR_MACRO_HALO) * $dbu) - 2 * $row_height}]

  set buffer [odb::dbInst_create $block $buffer_master eco_test_mode_$name]
  set buffer_net [odb::dbNet_create $block eco_test_$name]
  [$buffer findITerm A] connect $test_net
  [$buffer findITerm X] connect $buffer_net
  lappend added $buffer
  lappend touched $buffer_net

  set pin_x {}
  foreach pin $::env(IDLE_ENABLE_PINS) {
    set iterm [$macro findITerm $pin]
    set enable_net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    lappend pin_x $x

    set gate [odb::dbInst_create $block $gate_master eco_idle_${name}_$pin]
    set gated_net [odb::dbNet_create $block eco_gated_${name}_$pin]
    $iterm disconnect
    $iterm connect $gated_net
    [$gate findITerm A] connect $buffer_net
    [$gate findITerm B_N] connect $enable_net
    [$gate findITerm Y] connect $gated_net
    $gate setLocation [expr {$x - [$gate_master getWidth] / 2}] $below
    $gate setPlacementStatus PLACED
    lappend added $gate
    if {$enable_net ni $touched} {
      lappend touched $enable_net
    }
    lappend touched $gated_net
  }
  set middle [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
  $buffer setLocation $middle [expr {$below - $row_height}]
  $buffer setPlacementStatus PLACED
}

# New cells into free sites near where they were put; every 1.0 cell is locked meanwhile.
dict for {name place} $frozen {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement
check_placement -verbose
dict for {name place} $frozen {
  [$block findInst $name] setPlacementStatus [lindex $place 2]
}

# new and changed nets routed again, all others kept
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_sram_idle_drc.rpt -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
if {[report_route_violations eco_sram_idle $::env(REPORTS)/eco_sram_idle_drc.rpt]} {
  error "routing or antenna violations, in $::env(REPORTS)/eco_sram_idle_summary.rpt"
}

filler_placement $::env(FINISH_FILL_CELLS)
global_connect
check_placement -verbose

# no 1.0 cell moved, resized or turned
set moved {}
dict for {name place} $frozen {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne [lindex $place 0] || [$inst getOrient] ne [lindex $place 1]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "[llength $moved] cells of the 1.0 layout moved or went: [lrange $moved 0 9]"
}

# cells added and nets touched
set report [open $::env(REPORTS)/eco_changes.rpt w]
puts $report "cells added: [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "  %-40s %-16s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $report "nets touched: [llength $touched]"
foreach net $touched {
  puts $report "  [$net getName]"
}
close $report

source flow/checks.tcl
source flow/clock_checks.tcl

# database first, since extraction drops the router's patches
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v

read_extracted_parasitics [file rootname $::env(STAGE_OUTPUT)].spef
report_stage_timing eco_sram_idle
report_hold_buffers eco_sram_idle

# The slice outputs carry the load budget of release 1.1, which the port buffers of 1.0 must meet.
with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set report [open $::env(REPORTS)/eco_sram_idle_electrical.rpt w]
puts $report $electrical
close $report
if {[regexp {max (slew|capacitance|fanout)} $electrical]} {
  puts $electrical
  error "slew, capacitance or fanout limits are missed"
}
require_timing_met
