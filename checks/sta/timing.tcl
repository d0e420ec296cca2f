# Slack of every timing check, unconstrained endpoints, clock trees and parasitics

set misses {}

# Parasitics. A driver without parasitics counts only where its net has a load, so that an
# unused input port (the upper APB write data) passes. A driver with part of its loads always
# counts.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listed {}
set kind ""
set counts {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
    dict set listed $kind {}
  } elseif {[regexp {^ (\S+)$} $line -> name] && $kind ne ""} {
    dict lappend listed $kind $name
  } elseif {[regexp {^  \S+$} $line] && $kind eq "partially unannotated"} {
    # a load of the driver above without parasitics
  } elseif {[string trim $line] ne ""} {
    error "report_parasitic_annotation printed an unknown line: $line"
  }
}
set loaded {}
foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $counts $kind] || [llength [dict get $listed $kind]] != [dict get $counts $kind]} {
    error "report_parasitic_annotation gave no complete list of $kind drivers"
  }
  foreach name [dict get $listed $kind] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "driver $name of report_parasitic_annotation not found"
    }
    set net [$pin net]
    if {$kind ne "unannotated"
        || ($net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1)} {
      dict lappend loaded $kind $name
    }
  }
}
report_line timing "parasitics: [dict get $counts unannotated] drivers unannotated,\
  [dict get $counts {partially unannotated}] partially annotated"
if {$top_spef eq ""} {
  lappend misses "no parasitics were given for the top"
}
dict for {kind names} $loaded {
  lappend misses "[llength $names] $kind drivers with loads, first [lrange $names 0 4]"
}

# Worst path to every endpoint, by the kind of check
set ends {}
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    if {[$path_end is_path_delay]} {
      set kind [expr {$side eq "max" ? "max delay" : "min delay"}]
    } else {
      set kind [$path_end check_role]
    }
    set pin [get_full_name [$path_end pin]]
    set slack [$path_end slack]
    if {![dict exists $ends $side $pin $kind] || $slack < [dict get $ends $side $pin $kind]} {
      dict set ends $side $pin $kind $slack
    }
  }
}
set figures {}
dict for {side pins} $ends {
  dict for {pin kinds} $pins {
    dict for {kind slack} $kinds {
      if {![dict exists $figures $kind]} {
        dict set figures $kind [list 0 1e30 {} 0.0 0]
      }
      lassign [dict get $figures $kind] count worst worst_pin total failing
      incr count
      if {$slack < $worst} {
        set worst $slack
        set worst_pin $pin
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
      dict set figures $kind [list $count $worst $worst_pin $total $failing]
    }
  }
}
report_line timing [format "%-14s %9s %10s %12s %10s  %s" check endpoints "WNS (ns)" "TNS (ns)" violating "worst endpoint"]
foreach kind [lsort [dict keys $figures]] {
  lassign [dict get $figures $kind] count worst worst_pin total failing
  report_line timing [format "%-14s %9d %10s %12s %10d  %s" $kind $count [ns $worst] [ns $total] $failing $worst_pin]
  if {$failing} {
    lappend misses "$kind: $failing endpoints violate, WNS [ns $worst] ns at $worst_pin, TNS [ns $total] ns"
  }
}
if {![dict size $figures]} {
  lappend misses "no timing path was found"
}

# Min pulse width
with_output_to_variable widths { report_check_types -min_pulse_width -violators }
set width_violations [regexp -all {VIOLATED} $widths]
report_line timing "min pulse width violations: $width_violations"
if {$width_violations} {
  lappend misses "$width_violations pins violate their min pulse width"
}

# Unconstrained endpoints. Paths also end where the library gives a pin no check (an SRAM's
# BIST enable) and where case analysis stops them (a clock mux's unselected input); such ends
# are listed apart. So are an SRAM's pins whose every check is switched off by constants on that
# SRAM's own pins, among them an enable: in test mode the enables are held low, and the other
# inputs are then free.
set unconstrained {}
set unchecked {}
set held_off {}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  if {[dict exists $ends max $name]} continue
  set checked [$pin is_top_level_port]
  set checks 0
  set checks_held_off 0
  set holding {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {setup hold recovery removal}} {
      set checked 1
      incr checks
      set constants [$edge disabled_constant_pins]
      set own [lmap constant $constants {
        if {[$constant instance] ne [$pin instance]} continue
        set constant
      }]
      set enables [lmap constant $own {
        if {![string match *MEN [get_name $constant]]} continue
        set constant
      }]
      if {[$pin is_top_level_port] || [get_property [$pin instance] ref_name] ne $::env(STA_SRAM)} {
        set enables {}
      }
      if {[$edge is_disabled_constant] && [llength $enables] && [llength $own] == [llength $constants]} {
        incr checks_held_off
        foreach constant $constants {
          dict set holding [get_full_name $constant] 1
        }
      }
    }
  }
  $edges finish
  if {$checks && $checks_held_off == $checks} {
    lappend held_off "$name (off by [join [dict keys $holding] {, }])"
  } elseif {$checked} {
    lappend unconstrained $name
  } else {
    lappend unchecked $name
  }
}
report_line timing "endpoints: [sta::endpoint_count], unconstrained [llength $unconstrained],\
  ends without a check [llength $unchecked], checks held off by case analysis [llength $held_off]"
foreach name [lrange $unchecked 0 99] {
  report_line timing "  without a check: $name"
}
foreach name [lrange $held_off 0 9] {
  report_line timing "  checks held off: $name"
}
if {[llength $unconstrained]} {
  lappend misses "[llength $unconstrained] unconstrained endpoints, first [lrange $unconstrained 0 4]"
}

# Unclocked registers, loops and generated clocks without a source
with_output_to_variable setup_report { check_setup -no_clock -loops -generated_clocks }
foreach line [split $setup_report \n] {
  if {[string trim $line] ne ""} {
    lappend misses [regsub {^Warning: } $line {}]
  }
}

# Every clock propagated, and a tree of buffers or inverters in front of each of its sinks
set sinks_of {}
dict for {pin clocks} [clock_sinks] {
  dict for {clock figures} $clocks {
    dict lappend sinks_of $clock $figures
  }
}
report_line timing [format "%-18s %-13s %10s %6s %10s" clock port propagated sinks "no tree"]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set object [get_clocks $clock]
  if {[$object is_virtual]} continue
  set propagated [$object is_propagated]
  set sinks 0
  set bare 0
  set port ""
  if {[dict exists $sinks_of $clock]} {
    foreach figures [dict get $sinks_of $clock] {
      incr sinks
      set port [dict get $figures port]
      if {[dict get $figures kind] ne "prop" || ![dict exists $figures cells] || ![dict get $figures cells]} {
        incr bare
      }
    }
  }
  report_line timing [format "%-18s %-13s %10s %6d %10d" $clock $port [expr {$propagated ? "yes" : "no"}] $sinks $bare]
  if {!$propagated} {
    lappend misses "clock $clock is not propagated"
  }
  if {$bare} {
    lappend misses "clock $clock reaches $bare of its $sinks sinks without a buffer or inverter of a tree"
  }
}

verdict timing $misses
