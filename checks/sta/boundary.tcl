# Capacitance and slew of every net that crosses a slice boundary

set boundary_max_pct $::env(STA_BOUNDARY_MAX_PCT)
set misses {}

# with_output_to_variable runs its body in a scope of its own and drops its errors, so the
# reports are taken through this instead.
proc report_text {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$code} {
    error "$command failed: $result"
  }
  return $text
}

# Limit checks of the pins of one net, as {pin {limit L value V}} in the libraries' units. We
# take them from the tool's own check, which picks the tighter of the Liberty and SDC limits.
proc limit_checks {kind net} {
  set flag [dict get {slew -max_slew capacitance -max_capacitance} $kind]
  set text [report_text [list report_check_types $flag -net $net -max_count 1000000 -verbose -digits 6]]
  set checks {}
  set pin ""
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || $line eq "max $kind" || [regexp {^-+$} $line]} continue
    if {[regexp {^Pin (\S+) [\^v]$} $line -> pin]} {
      dict set checks $pin {}
    } elseif {$pin ne "" && [regexp "^max $kind +(\\S+)\$" $line -> limit]} {
      dict set checks $pin limit $limit
    } elseif {$pin ne "" && [regexp "^$kind +(\\S+)\$" $line -> value]} {
      dict set checks $pin value $value
    } elseif {$pin ne "" && [regexp {^Slack +\S+ \((MET|VIOLATED)\)$} $line]} {
      set pin ""
    } else {
      error "report_check_types printed an unknown line for [get_full_name $net]: $line"
    }
  }
  dict for {pin figures} $checks {
    if {![dict exists $figures limit] || ![dict exists $figures value] || [dict get $figures limit] <= 0.0} {
      error "report_check_types gave no complete $kind check for $pin"
    }
  }
  return $checks
}

set checked_nets {}
proc net_checks {kind net} {
  if {![dict exists $::checked_nets $kind $net]} {
    dict set ::checked_nets $kind $net [limit_checks $kind $net]
  }
  return [dict get $::checked_nets $kind $net]
}

proc ratio {check} {
  expr {100.0 * [dict get $check value] / [dict get $check limit]}
}

# Drivers without parasitics, or with some of their loads without them
set annotation [report_text {report_parasitic_annotation -report_unannotated}]
set bare_drivers {}
set kind ""
set counts {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $kind ne ""} {
    dict set bare_drivers $name $kind
  } elseif {[regexp {^  \S+$} $line] && $kind eq "partially unannotated"} {
    # a load of the driver above
  } elseif {[string trim $line] ne ""} {
    error "report_parasitic_annotation printed an unknown line: $line"
  }
}
if {[dict size $counts] != 2
    || [dict size $bare_drivers] != [dict get $counts unannotated] + [dict get $counts {partially unannotated}]} {
  error "report_parasitic_annotation gave no complete list of drivers"
}

# Port groups of the slice
set port_groups {dm_* fr_* cfg_* st_* ev_* bist_* scan_in* scan_out*}
proc port_group {port} {
  foreach pattern $::port_groups {
    if {[string match $pattern $port]} {
      return $pattern
    }
  }
  return other
}

# Flat nets through the slice pins
# A net that passes several slice pins is taken once, and a pin left open outside its slice is
# followed from the inside.
set nets {}
set supply_pins 0
set pin_count 0
foreach slice $::env(STA_SLICES) {
  foreach pin [get_pins -of_objects [get_cells $slice]] {
    set net [$pin net]
    if {$net eq "NULL"} {
      set net [[$pin term] net]
    }
    if {[$pin is_pwr_gnd] || ($net ne "NULL" && ([$net is_power] || [$net is_ground]))} {
      incr supply_pins
      continue
    }
    incr pin_count
    set leaves {}
    if {$net ne "NULL"} {
      set connected [$net connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_leaf] || [$other is_top_level_port]} {
          dict set leaves [get_full_name $other] $other
        }
      }
      $connected finish
    }
    set key [lsort [dict keys $leaves]]
    if {![llength $key]} {
      set key [list [get_full_name $pin]]
    }
    if {![dict exists $nets $key]} {
      dict set nets $key [dict create leaves $leaves slice_pins {} groups {}]
    }
    dict update nets $key entry {
      dict lappend entry slice_pins [get_full_name $pin]
      set group [port_group [$pin port_name]]
      if {$group ni [dict get $entry groups]} {
        dict lappend entry groups $group
      }
    }
  }
}

# Figures of one net, or why it cannot be evaluated
proc evaluate_net {figures} {
  set leaves [dict get $figures leaves]
  set label [lindex [dict get $figures slice_pins] 0]
  set others [expr {[llength [dict get $figures slice_pins]] - 1}]
  if {$others} {
    append label " (+$others)"
  }
  set drivers {}
  set loads {}
  dict for {name pin} $leaves {
    if {[$pin is_driver]} {
      lappend drivers $name
    }
    if {[$pin is_load]} {
      lappend loads $name
    }
  }
  set row [dict create label $label groups [dict get $figures groups] loads [llength $loads]]
  if {[llength $drivers] != 1} {
    return [dict merge $row [dict create reason "[llength $drivers] drivers"]]
  }
  set driver [lindex $drivers 0]
  set driver_pin [dict get $leaves $driver]
  dict set row driver $driver
  if {[sta::pin_sim_logic_value $driver_pin] in {0 1}} {
    return [dict merge $row [dict create reason "driver $driver is constant" constant 1]]
  }
  if {[dict exists $::bare_drivers $driver]} {
    return [dict merge $row [dict create reason "driver $driver is [dict get $::bare_drivers $driver]"]]
  }
  set wire [$driver_pin net]
  if {[$wire wire_capacitance [sta::cmd_scene] max] <= 0.0} {
    return [dict merge $row [dict create reason "no wire capacitance at $driver"]]
  }

  set capacitance [net_checks capacitance $wire]
  set slews [net_checks slew $wire]
  foreach {kind checks} [list capacitance $capacitance {transition} $slews] {
    if {![dict exists $checks $driver]} {
      return [dict merge $row [dict create reason "no max $kind at $driver"]]
    }
  }
  dict set row capacitance [dict merge [dict get $capacitance $driver] [dict create pin $driver]]
  dict set row driver_slew [dict merge [dict get $slews $driver] [dict create pin $driver]]
  foreach load $loads {
    set slews [net_checks slew [[dict get $leaves $load] net]]
    if {![dict exists $slews $load]} {
      return [dict merge $row [dict create reason "no max transition at load $load"]]
    }
    set check [dict merge [dict get $slews $load] [dict create pin $load]]
    if {![dict exists $row load_slew] || [ratio $check] > [ratio [dict get $row load_slew]]} {
      dict set row load_slew $check
    }
  }
  return $row
}

set rows {}
set failures {}
set static {}
dict for {key figures} $nets {
  set row [evaluate_net $figures]
  if {[dict exists $row constant]} {
    dict set static $key $figures
  } elseif {[dict exists $row reason]} {
    lappend failures $row
  } else {
    lappend rows $row
  }
}

# The tool's check leaves out pins that the mode's case analysis holds constant (test_mode and
# scan_en in func). Their capacitance is the same in every mode, so we lift the case analysis on
# the ports while these nets are read and set it again after. Their slews are then those of a
# switching port.
set held_ports {}
if {[dict size $static]} {
  foreach port [all_inputs] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      dict set held_ports [get_full_name $port] $value
    }
  }
  dict for {port value} $held_ports {
    unset_case_analysis [get_ports $port]
  }
  set checked_nets {}
  dict for {key figures} $static {
    set row [dict merge [evaluate_net $figures] [dict create static 1]]
    if {[dict exists $row reason]} {
      lappend failures $row
    } else {
      lappend rows $row
    }
  }
  dict for {port value} $held_ports {
    set_case_analysis $value [get_ports $port]
    if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]] ne $value} {
      error "the case analysis on $port was not set again"
    }
  }
}

# Units of the report, fF and ns
set cap_scale [expr {[sta::unit_scale capacitance] / 1e-15}]
set time_scale [expr {[sta::unit_scale time] / 1e-9}]
proc shown {kind value} {
  if {$kind eq "capacitance"} {
    format %.1f [expr {$value * $::cap_scale}]
  } else {
    format %.3f [expr {$value * $::time_scale}]
  }
}

# Worst nets of each kind
report_line boundary "limit: $boundary_max_pct% of each driver's max capacitance and of each pin's max transition"
report_line boundary "slice pins: $pin_count on $::env(STA_SLICES), $supply_pins supply pins left out"
report_line boundary "nets: [dict size $nets], evaluated [llength $rows], [dict size $static] of them constant in this mode"

set kinds {
  capacitance {capacitance capacitance fF}
  driver_slew {slew {driver slew} ns}
  load_slew {slew {load slew} ns}
}
set worst_of_group {}
dict for {kind spec} $kinds {
  lassign $spec unit title scale
  set ranked {}
  foreach row $rows {
    if {[dict exists $row $kind]} {
      lappend ranked [list [ratio [dict get $row $kind]] $row]
    }
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set over 0
  foreach entry $ranked {
    if {[lindex $entry 0] >= $boundary_max_pct} {
      incr over
    }
  }
  report_line boundary ""
  report_line boundary "worst nets by $title, $over of [llength $ranked] at or over $boundary_max_pct%"
  set heading [format "  %-28s %-34s %5s" "slice pin" driver loads]
  if {$kind eq "load_slew"} {
    append heading [format " %-34s" load]
  }
  report_line boundary "$heading[format " %11s %11s %7s" $title limit ratio]"
  foreach entry [lrange $ranked 0 9] {
    lassign $entry percent row
    set check [dict get $row $kind]
    set line [format "  %-28s %-34s %5d" [dict get $row label] [dict get $row driver] [dict get $row loads]]
    if {$kind eq "load_slew"} {
      append line [format " %-34s" [dict get $check pin]]
    }
    report_line boundary "$line[format " %11s %11s %6.1f%%" "[shown $unit [dict get $check value]] $scale" \
      "[shown $unit [dict get $check limit]] $scale" $percent]"
  }
  foreach entry $ranked {
    lassign $entry percent row
    foreach group [dict get $row groups] {
      if {![dict exists $worst_of_group $group] || $percent > [lindex [dict get $worst_of_group $group] 0]} {
        dict set worst_of_group $group [list $percent $title $row]
      }
    }
  }
  if {$over} {
    lassign [lindex $ranked 0] percent row
    set check [dict get $row $kind]
    lappend misses "$title: $over nets at or over $boundary_max_pct%, worst [dict get $row label] at\
      [format %.1f $percent]%, [shown $unit [dict get $check value]] of [shown $unit [dict get $check limit]] $scale\
      at [dict get $check pin]"
  }
}

# Nets without loads, and constant nets
set unloaded {}
foreach row $rows {
  if {![dict get $row loads]} {
    lappend unloaded [dict get $row label]
  }
}
report_line boundary ""
report_line boundary "nets without a load: [llength $unloaded]"
foreach label $unloaded {
  report_line boundary "  $label"
}
report_line boundary ""
set line "nets constant in this mode: [dict size $static]"
if {[dict size $held_ports]} {
  append line ", read with the case analysis on [dict keys $held_ports] lifted"
}
report_line boundary $line
foreach row $rows {
  if {![dict exists $row static]} continue
  set figures {}
  foreach kind {capacitance driver_slew load_slew} {
    if {[dict exists $row $kind]} {
      lappend figures "[lindex [dict get $kinds $kind] 1] [format %.1f [ratio [dict get $row $kind]]]%"
    }
  }
  report_line boundary "  [dict get $row label] from [dict get $row driver], [dict get $row loads] loads: [join $figures {, }]"
}

# Worst net of each port group
report_line boundary ""
report_line boundary "worst net of each slice port group"
report_line boundary [format "  %-10s %-28s %-34s %-12s %7s" group "slice pin" driver kind ratio]
foreach group [concat $port_groups other] {
  if {![dict exists $worst_of_group $group]} {
    if {$group ne "other"} {
      lappend misses "no net of port group $group was evaluated"
    }
    continue
  }
  lassign [dict get $worst_of_group $group] percent title row
  report_line boundary [format "  %-10s %-28s %-34s %-12s %6.1f%%" $group [dict get $row label] [dict get $row driver] \
    $title $percent]
}

# Nets without figures
if {[llength $failures]} {
  report_line boundary ""
  report_line boundary "nets that cannot be evaluated: [llength $failures]"
  foreach row $failures {
    report_line boundary "  [dict get $row label]: [dict get $row reason]"
  }
  set first [lindex $failures 0]
  lappend misses "[llength $failures] nets cannot be evaluated, first [dict get $first label]: [dict get $first reason]"
}
if {![llength $rows]} {
  lappend misses "no boundary net was evaluated"
}

verdict boundary $misses
