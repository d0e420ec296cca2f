# Separation of the shift groups' edges as they arrive at their flops and SRAMs

set separation_min [expr {$::env(STA_SEPARATION_MIN) / $ns}]
set owners $::env(STA_GROUP_OWNERS)
set misses {}

# Each group's window runs from its earliest early arrival to its latest late arrival, and two
# groups are as far apart as the nearest edges of their windows over every period.
set groups {}
set strays {}
dict for {pin clocks} [clock_sinks] {
  set owner top
  set head [lindex [split $pin /] 0]
  if {$head in $::env(STA_SLICES)} {
    set owner $head
  }
  set shift_clocks {}
  dict for {clock figures} $clocks {
    if {[regexp {^test_clk\[(\d+)\]$} [dict get $figures port] -> group]} {
      lappend shift_clocks $clock
      if {![dict exists $groups $group]} {
        dict set groups $group [dict create sinks 0 early 1e30 late -1e30 period [[get_clocks $clock] period] \
          clock_names {} earliest {} latest {}]
      }
      dict with groups $group {
        incr sinks
        if {$clock ni $clock_names} {
          lappend clock_names $clock
        }
        if {[dict get $figures early] < $early} {
          set early [dict get $figures early]
          set earliest $pin
        }
        if {[dict get $figures late] > $late} {
          set late [dict get $figures late]
          set latest $pin
        }
      }
      if {[lindex $owners $group] ne $owner} {
        lappend misses "$pin of $owner is clocked by group $group"
      }
    }
  }
  if {[llength $shift_clocks] > 1} {
    lappend misses "$pin is clocked by several shift groups: $shift_clocks"
  }
  if {![llength $shift_clocks] && $owner ne "top"} {
    lappend strays $pin
  }
}
if {[llength $strays]} {
  lappend misses "[llength $strays] sinks in the slices have no shift clock, first [lrange $strays 0 4]"
}

report_line separation "limit: $::env(STA_SEPARATION_MIN) ns between the edges of any two groups"
report_line separation [format "%-6s %-10s %6s %12s %12s  %s" group owner sinks "early (ns)" "late (ns)" clocks]
set numbers [lsort -integer [dict keys $groups]]
foreach group $numbers {
  dict with groups $group {
    report_line separation [format "%-6d %-10s %6d %12s %12s  %s" $group [lindex $owners $group] $sinks \
      [ns $early] [ns $late] [lsort $clock_names]]
    report_line separation "  earliest $earliest, latest $latest"
  }
}
set expected {}
for {set group 0} {$group < [llength $owners]} {incr group} {
  lappend expected $group
}
if {$numbers ne $expected} {
  lappend misses "shift groups found: $numbers, expected one for each of $owners"
}

set periods [lsort -unique [lmap group $numbers { dict get $groups $group period }]]
if {[llength $periods] != 1} {
  lappend misses "the shift groups have different periods"
  verdict separation $misses
  return
}
set period [lindex $periods 0]

# gap from each group to the next one in time, and the last to the first of the next period
report_line separation "gaps from each group's latest edge to the next group's earliest, period [ns $period] ns"
for {set index 0} {$index < [llength $numbers]} {incr index} {
  set this [lindex $numbers $index]
  set next [lindex $numbers [expr {($index + 1) % [llength $numbers]}]]
  set gap [expr {[dict get $groups $next early] - [dict get $groups $this late]}]
  if {$index == [llength $numbers] - 1} {
    set gap [expr {$gap + $period}]
  }
  report_line separation [format "  group %d to %d: %s ns" $this $next [ns $gap]]
}

# every pair over every period
set closest 1e30
foreach first $numbers {
  foreach second $numbers {
    if {$second <= $first} continue
    set first_early [dict get $groups $first early]
    set first_late [dict get $groups $first late]
    set second_early [dict get $groups $second early]
    set second_late [dict get $groups $second late]
    set apart 1e30
    foreach shift {-2 -1 0 1 2} {
      set offset [expr {$shift * $period}]
      set gap [expr {max($second_early + $offset - $first_late, $first_early - $second_late - $offset)}]
      set apart [expr {min($apart, $gap)}]
    }
    set closest [expr {min($closest, $apart)}]
    if {$apart < $separation_min} {
      lappend misses "groups $first and $second are [ns $apart] ns apart, under $::env(STA_SEPARATION_MIN) ns"
    }
  }
}
report_line separation "closest pair: [ns $closest] ns"

verdict separation $misses
