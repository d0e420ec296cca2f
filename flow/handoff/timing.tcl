# Worst setup and hold of one mode at one corner, overall and by capturing clock, on the
# handed-off netlist and parasitics. The reference reads the committed constraints through
# openroad, which knows the macros from their LEF as sign-off does; the hand-off's own
# constraints are read in plain sta.

set reference [expr {[info exists ::env(HANDOFF_LEFS)] && $::env(HANDOFF_LEFS) ne ""}]
if {$reference} {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
}
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(HANDOFF_SPEF)

if {$reference} {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(HANDOFF_SDC)
}

# worst slack and timed endpoints per capturing clock, and over all
proc ns {seconds} {
  if {abs($seconds) > 1.0} {
    return none
  }
  format %.6f [expr {$seconds * 1e9}]
}
set result [open $::env(HANDOFF_RESULT) w]
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  puts $result "$check all [ns $worst]"
  set clocks {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [$path_end target_clk]
    set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set slack [$path_end slack]
    dict incr count $check,$name
    if {![dict exists $clocks $name] || $slack < [dict get $clocks $name]} {
      dict set clocks $name $slack
    }
  }
  foreach name [lsort [dict keys $clocks]] {
    puts $result "$check $name [ns [dict get $clocks $name]] [dict get $count $check,$name]"
  }
}
close $result
puts "HANDOFF TIMING DONE"
