# Table of the hold paths from the demodulator and scan inputs into the slices, for the run
# records r34 and r35. One corner a session, as sign-off times it:
#   BUILD=build MODE=shift CORNER=fast laypnr -no_init -no_splash -exit runs/r34_port_hold.tcl
# Each path is split into the launch reference, the clock at the slice's pin, the view's hold
# check, the uncertainty less the reconvergence credit, the port column's cell, and the delay of
# its hold and delay cells (the port cell among them where it is one). Their delay less the slack
# is what the path needs of them.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(BUILD)
set corner $::env(CORNER)
array set library {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $build/hsw_slice/views/hsw_slice.lef
read_liberty $kit/sg13g2_stdcell/lib/$library($corner).lib
read_liberty $build/hsw_slice/views/hsw_slice_$corner.lib
read_db $build/hsw_top/final.odb
read_spef $build/hsw_top/final.spef
set ::clock_tree_built 1
read_sdc constraints/hsw_top/$::env(MODE).sdc
set_propagated_clock [all_clocks]

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

set rows {}
foreach port [get_ports {dm_* scan_in*}] {
  set name [get_full_name $port]
  with_output_to_variable text {
    report_checks -path_delay min -from $port -format full_clock_expanded -digits 4
  }
  if {![regexp {u_slice(\d)/} $text -> slice]} continue
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "no slack for $name"
  }
  set edges [regexp -all -inline {\n\s+[0-9.]+\s+([0-9.]+)\s+clock \S+ \(rise edge\)} $text]
  if {[llength $edges] != 4 || ![regexp {\n\s+([0-9.]+)\s+([0-9.]+) [v^] input external delay} $text -> edge_delay edge_time]} {
    error "unparsed path from $name"
  }
  set reference [expr {$edge_time - $edge_delay - [lindex $edges 1]}]
  set capture_edge [lindex $edges 3]
  if {![regexp {\n\s+[0-9.]+\s+([0-9.]+) [v^] u_slice\d/clk \(hsw_slice\)} $text -> pin_time]} {
    error "no clock at the slice pin for $name"
  }
  regexp {(-?[0-9.]+)\s+[0-9.]+\s+clock uncertainty} $text -> uncertainty
  regexp {(-?[0-9.]+)\s+[0-9.]+\s+clock reconvergence pessimism} $text -> credit
  regexp {(-?[0-9.]+)\s+[0-9.]+\s+library hold time} $text -> view_hold
  set cells 0.0
  set port_cell 0.0
  foreach {line delay instance master} [regexp -all -inline {\n\s+([0-9.]+)\s+[0-9.]+ [v^] (\S+)/X \((\S+)\)} $text] {
    if {[string match port_buffer_* $instance]} {
      set port_cell $delay
    }
    if {[string match sg13g2_dlygate* $master] || [string match hold* $instance]} {
      set cells [expr {$cells + $delay}]
    }
  }
  set pin_clock [expr {$pin_time - $capture_edge}]
  set group [expr {[string match scan_in* $name] ? "scan_in" : [string match dm_data* $name] ? "dm_data"
    : [string match dm_cw_mse* $name] ? "dm_cw_mse" : "dm_control"}]
  # the delay that the path needs of its hold and delay cells
  set need [expr {$cells - $slack}]
  lappend rows [list $group $reference $pin_clock $view_hold [expr {$uncertainty + $credit}] $port_cell $cells $slack $need]
}

puts "mode $::env(MODE), corner $corner, $build: medians (min to max) in ns"
puts [format "%-10s %5s  %-19s %-19s %-19s %-19s %-19s %-19s %-19s" group paths reference "clock at pin" \
  "view hold" "uncertainty-credit" "port cell" "hold cells" need]
foreach group {dm_data dm_cw_mse dm_control scan_in} {
  set members [lsearch -all -inline -index 0 $rows $group]
  if {![llength $members]} continue
  set line [format "%-10s %5d " $group [llength $members]]
  foreach column {1 2 3 4 5 6 8} {
    set values [lmap row $members {lindex $row $column}]
    append line [format " %5.3f (%5.3f-%5.3f)" [median $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts $line
}
