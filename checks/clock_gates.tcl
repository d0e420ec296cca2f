# Clock gates of a routed level: where each sits against its registers, how many it clocks, and
# the clock's arrival at the gate and at its registers beside that at the free registers, at the
# slow corner in functional mode.

foreach lef $::env(CLOCK_GATES_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_GATES_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_GATES_DEF)
read_spef $::env(CLOCK_GATES_SPEF)
read_sdc $::env(CLOCK_GATES_SDC)
set_propagated_clock [all_clocks]
report_wns > /dev/null

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# registers behind a net, through buffers and inverters
proc registers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master]} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|inv)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[registers_behind [$out getNet]]
        }
      }
    }
  }
  return $found
}

proc arrival {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} {
    error "no CLK pin on [$inst getName]"
  }
  return [get_property $pin arrival_max_rise]
}

set report [open $::env(CLOCK_GATES_REPORT) w]
puts $report [format "%-44s %9s %9s %5s %9s %9s %7s %7s %7s" gate x y regs far_um centre_um at_gate reg_min reg_max]
set gated {}
set gates 0
foreach inst [$block getInsts] {
  if {![string match $::env(CLOCK_GATES_CELL) [[$inst getMaster] getName]]} continue
  set gclk [$inst findITerm GCLK]
  if {[$gclk getNet] eq "NULL"} {
    error "[$inst getName] drives nothing"
  }
  set registers [registers_behind [$gclk getNet]]

  # The clock controller's gates drive the slices' clock pins and muxes, not registers.
  if {[llength $registers] == 0} {
    puts $report [format "%-44s %9.2f %9.2f %5d  (drives no register through buffers)" [$inst getName] \
      [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}] 0]
    continue
  }
  lassign [$inst getLocation] gx gy
  set far 0.0
  set sum_x 0.0
  set sum_y 0.0
  set arrivals {}
  foreach register $registers {
    lassign [$register getLocation] rx ry
    set far [expr {max($far, hypot($rx - $gx, $ry - $gy) / $dbu)}]
    set sum_x [expr {$sum_x + $rx}]
    set sum_y [expr {$sum_y + $ry}]
    lappend arrivals [arrival $register]
    lappend gated [$register getName]
  }
  set centre [expr {hypot($sum_x / [llength $registers] - $gx, $sum_y / [llength $registers] - $gy) / $dbu}]
  set arrivals [lsort -real $arrivals]
  puts $report [format "%-44s %9.2f %9.2f %5d %9.1f %9.1f %7.3f %7.3f %7.3f" [$inst getName] \
    [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}] [llength $registers] $far $centre \
    [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise] [lindex $arrivals 0] [lindex $arrivals end]]
  incr gates
}
if {$gates == 0} {
  error "no $::env(CLOCK_GATES_CELL) in $::env(CLOCK_GATES_DEF) clocks a register"
}

# the free registers of the core clock, for comparison
set gated [lsort -unique $gated]
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
  if {[lsearch -sorted -exact $gated [$inst getName]] >= 0} continue
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  set core [lmap clock [get_property $pin clocks] {
    if {![string match clk* [get_property $clock name]]} continue
    set clock
  }]
  if {[llength $core] == 0} continue
  lappend free [arrival $inst]
}
set free [lsort -real $free]
puts $report "free registers of the core clock [llength $free]: arrival [format %.3f [lindex $free 0]] to [format %.3f [lindex $free end]] ns"
puts $report "gated registers [llength $gated] behind $gates gates"
close $report
puts "CLOCK GATES $gates gates, [llength $gated] gated registers, [llength $free] free registers"
