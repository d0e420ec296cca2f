# Time that the top takes on each south-edge port of each slice, against the slice's port budgets

set share_misses {}
foreach name {STA_SHARE_PERIOD_NS STA_SHARE_INPUT_NS STA_SHARE_OUTPUT_NS} {
  if {![string is double -strict $::env($name)] || $::env($name) <= 0} {
    lappend share_misses "$name is no positive number of ns: '$::env($name)'"
  }
}
if {[llength $share_misses]} {
  verdict share $share_misses
  return
}
set share_period [expr {$::env(STA_SHARE_PERIOD_NS) / $ns}]
set share_budget [dict create \
  input [expr {$::env(STA_SHARE_INPUT_NS) / $ns}] \
  output [expr {$::env(STA_SHARE_OUTPUT_NS) / $ns}]]
set share_patterns [dict create input $::env(STA_SHARE_INPUTS) output $::env(STA_SHARE_OUTPUTS)]
set share_open $::env(STA_SHARE_OPEN_OUTPUTS)

# Reference of each slice: the mean over its edge-triggered registers of the clock arrival midway
# between early and late, as the slice's port budgets count from. SRAMs and cells that drive a
# clock are no sinks of the tree and are left out.
set share_reference {}
set share_registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set slice [lindex [split $name /] 0]
  if {$slice ni $::env(STA_SLICES)} continue
  set cell [$pin instance]
  if {[get_property $cell ref_name] eq $::env(STA_SRAM)} continue
  set drives_clock 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} continue
  dict lappend share_registers $slice $name
}
foreach slice $::env(STA_SLICES) {
  if {![dict exists $share_registers $slice]} {
    lappend share_misses "$slice: no edge-triggered register found"
    continue
  }
  set clocks {}
  set sum 0.0
  set unclocked {}
  foreach name [dict get $share_registers $slice] {
    set figures [dict get [clock_sinks] $name]
    if {[dict size $figures] != 1} {
      lappend unclocked "$name ([dict size $figures] clocks)"
      continue
    }
    dict for {clock arrival} $figures {
      if {![dict exists $arrival early] || ![dict exists $arrival late]} {
        lappend unclocked "$name (no early or late arrival)"
        continue
      }
      dict incr clocks $clock
      set sum [expr {$sum + ([dict get $arrival early] + [dict get $arrival late]) / 2.0 - [dict get $arrival edge]}]
    }
  }
  if {[llength $unclocked]} {
    lappend share_misses "$slice: [llength $unclocked] registers without exactly one clock, first [lrange $unclocked 0 2]"
    continue
  }
  if {[dict size $clocks] != 1} {
    lappend share_misses "$slice: registers on several clocks, [dict keys $clocks]"
    continue
  }
  set count [llength [dict get $share_registers $slice]]
  dict set share_reference $slice [dict create clock [lindex [dict keys $clocks] 0] registers $count \
    time [expr {$sum / $count}]]
}

# Lines of a path report: the launch and capture edges, every pin with its time, the hierarchical
# pins that the path crosses and the slack, in seconds. A line of any other shape is an error.
proc share_path_report {text} {
  set lines {}
  set edges {}
  set slack ""
  foreach line [split $text \n] {
    set trimmed [string trim $line]
    if {$trimmed eq "" || [regexp {^-+$} $trimmed] || [regexp {^Delay +Time +Description$} $trimmed]
        || [regexp {^(Startpoint|Endpoint|Path Group|Path Type): } $trimmed]
        || [regexp {^\(.* clocked by \S+\)$} $trimmed]} {
      continue
    }
    if {[regexp {^(-?\d+\.\d+) +(-?\d+\.\d+) +clock (\S+) \((rise|fall) edge\)$} $trimmed -> delay time clock edge]} {
      lappend edges [list $clock [expr {$time / $::ns}]]
    } elseif {[regexp {^(-?\d+\.\d+) +(-?\d+\.\d+) ([\^v]) (\S+) \((\S+)\)$} $trimmed -> delay time mark pin cell]} {
      lappend lines [list pin $pin [expr {$time / $::ns}]]
    } elseif {[regexp {^(-?\d+\.\d+) ([\^v]) (\S+) \((\S+)\)$} $trimmed -> time mark pin cell]} {
      lappend lines [list clock_pin $pin [expr {$time / $::ns}]]
    } elseif {[regexp {^(\S+) \((\S+)\)$} $trimmed -> pin cell]} {
      lappend lines [list hierarchical $pin]
    } elseif {[regexp {^(-?\d+\.\d+) +slack \((MET|VIOLATED)\)$} $trimmed -> value]} {
      set slack [expr {$value / $::ns}]
    } elseif {[regexp {^(-?\d+\.\d+) +(-?\d+\.\d+) +(clock network delay \(propagated\)|clock source latency|clock uncertainty|clock reconvergence pessimism|(input|output) external delay|library (setup|recovery) time)$} $trimmed]
        || [regexp {^(-?\d+\.\d+) +data (arrival|required) time$} $trimmed]} {
      continue
    } else {
      error "unparsed line in the path report: $trimmed"
    }
  }
  if {[llength $edges] != 2 || $slack eq ""} {
    error "the path report holds [llength $edges] clock edges and [expr {$slack eq "" ? "no" : "a"}] slack"
  }
  return [dict create edges $edges lines $lines slack $slack]
}

# Share of one slice pin, or the reason why there is none: the worst setup path through the pin,
# found once for its kind of check and once as text for the times along it.
proc share_of_pin {slice pin direction} {
  set name [get_full_name $pin]
  set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return [dict create reason "no path"]
  }
  set end [lindex $ends 0]
  if {[$end is_unconstrained]} {
    return [dict create reason "unconstrained path"]
  }
  if {[$end is_path_delay] || (![$end is_check] && ![$end is_output_delay])} {
    return [dict create reason "worst path to [get_full_name [$end pin]] is no setup check of a register"]
  }
  set slack [$end slack]
  set endpoint [get_full_name [$end pin]]

  # The path ends from find_timing_paths are gone once report_checks searches again.
  sta::redirect_string_begin
  set code [catch {report_checks -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack -format full -fields {input_pins hier_pins} -digits 6} result]
  set text [sta::redirect_string_end]
  if {$code} {
    error "report_checks through $name failed: $result"
  }
  # the first path only, and none of the warnings that the search prints ahead of it
  set first [string first "Startpoint:" $text]
  set second [string first "Startpoint:" $text [expr {$first + 1}]]
  if {$first < 0} {
    return [dict create reason "report_checks printed no path"]
  }
  if {$second < 0} {
    set second [string length $text]
  }
  set text [string range $text $first [expr {$second - 1}]]
  if {[catch {share_path_report $text} path]} {
    return [dict create reason $path]
  }
  if {abs([dict get $path slack] - $slack) > 2e-15} {
    return [dict create reason "report_checks gave slack [ns [dict get $path slack]] ns, find_timing_paths [ns $slack] ns"]
  }
  lassign [dict get $path edges] launch capture
  set cycle [expr {[lindex $capture 1] - [lindex $launch 1]}]
  if {abs($cycle - $::share_period) > 2e-15} {
    return [dict create reason "capture [ns $cycle] ns after launch, not the period of $::env(STA_SHARE_PERIOD_NS) ns"]
  }

  # the slice's pin on the path next to the crossing
  set lines [dict get $path lines]
  set crossing [lsearch -exact $lines [list hierarchical $name]]
  if {$crossing < 0} {
    return [dict create reason "the path report does not cross $name"]
  }
  set neighbour [lindex $lines [expr {$direction eq "input" ? $crossing + 1 : $crossing - 1}]]
  lassign $neighbour kind inside time
  if {$kind ne "pin" || ![string match $slice/* $inside]} {
    return [dict create reason "no pin of $slice next to $name in the path report"]
  }

  set reference [dict get $::share_reference $slice time]
  if {$direction eq "input"} {
    set share [expr {$time - $reference}]
  } else {
    set share [expr {$reference + $::share_period - ($time + $slack)}]
  }
  return [dict create share $share inside $inside endpoint $endpoint slack $slack \
    launch [lindex $launch 0] capture [lindex $capture 0]]
}

# Every port of the south edge, by group
set share_rows {}
set share_open_rows {}
foreach slice $::env(STA_SLICES) {
  if {![dict exists $share_reference $slice]} continue
  dict for {direction patterns} $share_patterns {
    foreach pattern $patterns {
      set pins [get_pins -quiet $slice/$pattern]
      set count 0
      set worst ""
      foreach pin $pins {
        if {[get_property $pin direction] ne $direction} continue
        set name [get_full_name $pin]
        set port [string range $name [string length $slice/] end]
        set open 0
        foreach open_pattern $share_open {
          if {$direction eq "output" && [string match $open_pattern $port]} {
            set open 1
          }
        }
        incr count
        set figures [share_of_pin $slice $pin $direction]

        # An output that the top leaves open has no share, and must carry neither load nor path.
        if {$open} {
          set loads 0
          set net [$pin net]
          if {$net ne "NULL"} {
            set connected [$net connected_pin_iterator]
            while {[$connected has_next]} {
              set other [$connected next]
              if {[$other is_top_level_port] || ([$other is_leaf] && [$other is_load]
                  && ![string match $slice/* [get_full_name $other]])} {
                incr loads
              }
            }
            $connected finish
          }
          lappend share_open_rows [list $name $loads [dict exists $figures share]]
          if {$loads || [dict exists $figures share]} {
            lappend share_misses "$direction $name is listed as open but has $loads loads outside $slice\
              and [expr {[dict exists $figures share] ? "a" : "no"}] timed path"
          }
          continue
        }

        if {[dict exists $figures reason]} {
          lappend share_misses "$direction $name: [dict get $figures reason]"
          continue
        }
        set share [dict get $figures share]
        set budget [dict get $share_budget $direction]
        if {$share > $budget} {
          lappend share_misses "$direction $name: share [ns $share] ns at [dict get $figures inside],\
            over the budget of $::env(STA_SHARE_[string toupper $direction]_NS) ns"
        }
        if {$worst eq "" || $share > [dict get $worst share]} {
          set worst [dict merge $figures [dict create pin $name]]
        }
      }
      if {!$count} {
        lappend share_misses "$slice: no $direction pin matches $pattern"
      }
      lappend share_rows [list $slice $direction $pattern $count $worst]
    }
  }
}

# Report
report_line share "budgets: input $::env(STA_SHARE_INPUT_NS) ns, output $::env(STA_SHARE_OUTPUT_NS) ns,\
  period $::env(STA_SHARE_PERIOD_NS) ns"
report_line share "input share: late arrival at the slice's first cell behind the pin, less the reference"
report_line share "output share: reference plus period, less the required time at the slice's last cell ahead of the pin"
report_line share ""
report_line share [format "%-10s %-12s %9s %14s" slice clock registers "reference (ns)"]
dict for {slice figures} $share_reference {
  report_line share [format "%-10s %-12s %9d %14s" $slice [dict get $figures clock] [dict get $figures registers] \
    [ns [dict get $figures time]]]
}
foreach direction {input output} {
  report_line share ""
  report_line share [format "%-10s %-12s %5s %10s %10s %10s  %-26s %-34s %s" slice "$direction group" pins \
    "share (ns)" "budget" "margin" "worst pin" "slice cell" "path"]
  foreach row $share_rows {
    lassign $row slice row_direction pattern count worst
    if {$row_direction ne $direction} continue
    if {$worst eq ""} {
      report_line share [format "%-10s %-12s %5d %10s" $slice $pattern $count -]
      continue
    }
    set budget [dict get $share_budget $direction]
    set share [dict get $worst share]
    report_line share [format "%-10s %-12s %5d %10s %10s %10s  %-26s %-34s %s" $slice $pattern $count [ns $share] \
      [ns $budget] [ns [expr {$budget - $share}]] [dict get $worst pin] [dict get $worst inside] \
      "[dict get $worst launch] to [dict get $worst capture], slack [ns [dict get $worst slack]] ns at [dict get $worst endpoint]"]
  }
}

# Worst of each slice
report_line share ""
report_line share [format "%-10s %11s  %-26s %11s  %-26s" slice "input (ns)" "worst input" "output (ns)" "worst output"]
foreach slice [dict keys $share_reference] {
  set line [format "%-10s" $slice]
  foreach direction {input output} {
    set worst ""
    foreach row $share_rows {
      lassign $row row_slice row_direction pattern count figures
      if {$row_slice eq $slice && $row_direction eq $direction && $figures ne ""
          && ($worst eq "" || [dict get $figures share] > [dict get $worst share])} {
        set worst $figures
      }
    }
    if {$worst eq ""} {
      append line [format " %11s  %-26s" - -]
    } else {
      append line [format " %11s  %-26s" [ns [dict get $worst share]] [dict get $worst pin]]
    }
  }
  report_line share [string trimright $line]
}

report_line share ""
report_line share "outputs that the top leaves open: [llength $share_open_rows]"
foreach row $share_open_rows {
  lassign $row name loads path
  report_line share "  $name: $loads loads outside the slice, [expr {$path ? "a" : "no"}] timed path"
}
if {![llength $share_rows]} {
  lappend share_misses "no port was measured"
}

verdict share $share_misses
