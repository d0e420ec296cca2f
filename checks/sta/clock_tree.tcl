# Insertion delay and skew of each clock port's tree over its flops and SRAM clock pins

set insertion_max [expr {$::env(STA_INSERTION_MAX) / $ns}]
set skew_max [expr {$::env(STA_SKEW_MAX) / $ns}]
set misses {}

set ports {}
set per_clock {}
set unreached {}
dict for {pin clocks} [clock_sinks] {
  if {![dict size $clocks]} {
    lappend unreached $pin
    continue
  }
  dict for {clock figures} $clocks {
    set port [dict get $figures port]
    set edge [dict get $figures edge]
    set early [expr {[dict get $figures early] - $edge}]
    set late [expr {[dict get $figures late] - $edge}]
    dict lappend per_clock $clock $late
    if {![dict exists $ports $port]} {
      dict set ports $port [dict create clock_names {} sinks 0 ideal 0 early_min 1e30 late_min 1e30 late_max -1e30 \
        earliest {} latest {}]
    }
    dict with ports $port {
      if {$clock ni $clock_names} {
        lappend clock_names $clock
      }
      incr sinks
      if {[dict get $figures kind] ne "prop"} {
        incr ideal
      }
      if {$late > $late_max} {
        set late_max $late
        set latest $pin
      }
      if {$late < $late_min} {
        set late_min $late
        set earliest $pin
      }
      set early_min [expr {min($early_min, $early)}]
    }
  }
}

# Insertion is the latest arrival after the port's edge, and skew the spread of the sinks' late
# arrivals. From the earliest early arrival to the latest late one the OCV derates are counted
# too, which the timing checks already do, so that spread is reported and not judged.
report_line clock_tree "limits: insertion $::env(STA_INSERTION_MAX) ns, skew $::env(STA_SKEW_MAX) ns"
report_line clock_tree [format "%-12s %6s %11s %11s %9s %13s  %s" port sinks "late min" "late max" skew "early to late" clocks]
foreach port [lsort [dict keys $ports]] {
  dict with ports $port {
    set skew [expr {$late_max - $late_min}]
    report_line clock_tree [format "%-12s %6d %11s %11s %9s %13s  %s" $port $sinks [ns $late_min] [ns $late_max] \
      [ns $skew] [ns [expr {$late_max - $early_min}]] [lsort $clock_names]]
    report_line clock_tree "  latest $latest, earliest $earliest"
    foreach clock [lsort $clock_names] {
      set lates [dict get $per_clock $clock]
      report_line clock_tree [format "  %-16s %6d %11s %11s" $clock [llength $lates] \
        [ns [tcl::mathfunc::min {*}$lates]] [ns [tcl::mathfunc::max {*}$lates]]]
    }
    if {$ideal} {
      lappend misses "$port reaches $ideal sinks through ideal clocks"
    }
    if {$late_max > $insertion_max} {
      lappend misses "$port: insertion [ns $late_max] ns at $latest, over $::env(STA_INSERTION_MAX) ns"
    }
    if {$skew > $skew_max} {
      lappend misses "$port: skew [ns $skew] ns from $earliest to $latest, over $::env(STA_SKEW_MAX) ns"
    }
  }
}
report_line clock_tree "sinks reached by no clock: [llength $unreached]"
foreach pin [lrange $unreached 0 19] {
  report_line clock_tree "  $pin"
}
if {[llength $unreached]} {
  lappend misses "[llength $unreached] sinks are reached by no clock"
}
if {![dict size $ports]} {
  lappend misses "no clock reaches a sink"
}

verdict clock_tree $misses
