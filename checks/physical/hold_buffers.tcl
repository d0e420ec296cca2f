# Hold buffers as a share of the standard-cell area of one level, counted by cell function

source [file join [file dirname [info script]] open_def.tcl]

# The flow records every cell that its hold repairs insert, whatever its name or master.
set record_file [open $::env(PHYS_HOLD_RECORD)]
set recorded {}
foreach line [split [read $record_file] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 1} {
    error "unparsed line in $::env(PHYS_HOLD_RECORD): $line"
  }
  dict set recorded [lindex $line 0] 1
}
close $record_file

set port_master [[ord::get_db] findMaster $::env(PHYS_PORT_BUFFER)]
if {$port_master eq "NULL"} {
  error "no master $::env(PHYS_PORT_BUFFER)"
}
set port_area [expr {double([$port_master getWidth]) * [$port_master getHeight] / ($dbu * $dbu)}]

# Every delay cell counts, and every recorded cell. Each is listed by the place in the flow
# that put it there: the floorplan's port column, hold repair (which also turns other steps'
# buffers into delay cells), or the repairs and resizing of the other stages, known by the prefix
# of the name that they give. Macros and fill cells are left out of the area.
set cell_area 0.0
set places {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [string match *fill* $master_name]} {
    continue
  }
  set name [$inst getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set delay [string match $::env(PHYS_DELAY_CELLS) $master_name]
  if {[dict exists $recorded $name]} {
    dict unset recorded $name
    set place "hold repair"
  } elseif {!$delay} {
    continue
  } elseif {[string match port_buffer_* $name]} {
    set place "port column"
  } else {
    regexp {^[a-z_]*[a-z]} $name prefix
    set place "other repair ($prefix*)"
  }
  dict lappend places $place [list $master_name $area]
}
if {$cell_area == 0} {
  error "no standard cells in $::env(PHYS_DEF)"
}
if {[dict size $recorded]} {
  error "[dict size $recorded] recorded hold cells are not in $::env(PHYS_DEF): [lrange [dict keys $recorded] 0 9]"
}

set limit $::env(PHYS_HOLD_SHARE_MAX)
set total_count 0
set total_area 0.0
set above_port 0.0
say [format "%-32s %-24s %6s %10s %7s" place master cells um2 %]
foreach place [lsort [dict keys $places]] {
  set by_master {}
  foreach cell [dict get $places $place] {
    lassign $cell master_name area
    dict incr by_master $master_name
    set total_area [expr {$total_area + $area}]
    incr total_count
    if {$place eq "port column"} {
      set above_port [expr {$above_port + $area - $port_area}]
    } else {
      set above_port [expr {$above_port + $area}]
    }
  }
  foreach master_name [lsort [dict keys $by_master]] {
    set count [dict get $by_master $master_name]
    set master [[ord::get_db] findMaster $master_name]
    set area [expr {$count * double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    say [format "%-32s %-24s %6d %10.1f %7.2f" $place $master_name $count $area [expr {100.0 * $area / $cell_area}]]
  }
}

set share [expr {100.0 * $total_area / $cell_area}]
say [format "hold and delay cells %d, %.1f um2, %.2f %% of %.1f um2 of standard cells (limit %s %%)" \
  $total_count $total_area $share $cell_area $limit]
say [format "above the %s that each port-column cell stands for: %.1f um2, %.2f %%" \
  $::env(PHYS_PORT_BUFFER) $above_port [expr {100.0 * $above_port / $cell_area}]]

set misses {}
if {$share >= $limit} {
  lappend misses [format "hold buffers take %.2f %% of the standard-cell area, at or above %s %%" $share $limit]
}
finish $misses "hold-buffer limit missed"
