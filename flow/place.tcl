source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $::env(FLOOR_ROUTING_LAYERS)
foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# placement again with the chains stitched
global_placement -incremental {*}[expr {$::env(PLACE_TIMING_DRIVEN) ? "-timing_driven" : ""}] -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# electrical repair, which also builds the buffer tree of scan_en
estimate_parasitics -placement
repair_design

# Constant pins of the blocks share tie cells, up to PLACE_TIE_FANOUT pins a tie, west to east.
# repair_design gives each such pin a tie of its own, though a constant net has no timing and
# the fanout limit allows more. The ties kept are dont_touch, or later repairs split them again.
if {$::env(PLACE_TIE_FANOUT) ne ""} {
  proc tie_output {inst} {
    if {[llength [lmap mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      set mterm
    }]]} {
      return NULL
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }
  set groups {}
  foreach inst [$block getInsts] {
    set output [tie_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads [lmap iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
    dict lappend groups "[[$inst getMaster] getName] [[[lindex $loads 0] getInst] getName]" $inst
  }
  set merged 0
  dict for {kind ties} $groups {
    set ties [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $ties]
    for {set first 0} {$first < [llength $ties]} {incr first $::env(PLACE_TIE_FANOUT)} {
      set shared [lrange $ties $first [expr {$first + $::env(PLACE_TIE_FANOUT) - 1}]]
      set kept [lindex $shared [expr {[llength $shared] / 2}]]
      set kept_net [[tie_output $kept] getNet]
      foreach tie $shared {
        if {$tie eq $kept} continue
        set net [[tie_output $tie] getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $kept_net
          }
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr merged
      }
      set_dont_touch [get_cells [$kept getName]]
      set_dont_touch [get_nets [$kept_net getName]]
    }
  }
  puts "tie cells at block pins: $merged merged into others"
}

# setup before the tree
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
check_placement -verbose

# timing before the clock tree, at the slow corner with the derates and uncertainty of the SDC
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $::env(REPORTS)/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $::env(REPORTS)/placed_hold.rpt

set summary [open $::env(REPORTS)/placed_timing.rpt w]
puts $summary "setup WNS [format %.3f [worst_slack -max]] ns"
puts $summary "setup TNS [format %.3f [total_negative_slack -max]] ns"
puts $summary "hold WNS  [format %.3f [worst_slack -min]] ns (ideal clocks, before hold repair)"
puts $summary ""
puts $summary "worst setup paths: slack, cells on the path (buffers), start, end"
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set cells 0
  set buffers 0
  set start [get_property $path_end startpoint]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]
        && ([get_property $start is_port] || [$pin instance] ne [$start instance])} {
      set master [get_property [$pin instance] ref_name]
      if {[string match *buf* $master] || [string match *inv* $master]} {
        incr buffers
      }
      incr cells
    }
  }
  puts $summary [format "%8.3f  %3d (%3d)  %s -> %s" [get_property $path_end slack] $cells $buffers \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $summary

source [file join [file dirname [info script]] checks.tcl]

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v

# congestion of a trial global route, which the saved database does not keep
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS)/placed_congestion.rpt
