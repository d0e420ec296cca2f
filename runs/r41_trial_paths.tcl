# Setup paths of the trial at 7.692 ns, one per endpoint, with less than TRIAL_SLACK_MAX of slack,
# grouped by cause. For each path: slack, the arrival at its start (the clock's latency, and at a
# macro's output its access time too), cells on the data path, and the data path's delay split
# into cell and wire delay. Runs in the flow's sessions (make script, TRIAL_SCENE=slow) and in the
# flat timing session of checks/sta (no scene).
# Used for the r41 record.

# In the flow's session (make script): both corners and the global routes' parasitics
if {[info exists ::env(STAGE_INPUT)]} {
  set ::clock_tree_built 1
  source flow/open_corners.tcl
  global_route
  estimate_parasitics -global_routing
}

set slack_max $::env(TRIAL_SLACK_MAX)
set scene_args {}
if {[info exists ::env(TRIAL_SCENE)] && $::env(TRIAL_SCENE) ne ""} {
  set scene_args [list -scenes $::env(TRIAL_SCENE)]
}

proc instance_master {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_property [$pin instance] ref_name]
}

# first matching cause, from the ends of the path
proc path_group {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_master [instance_master $start]
  set end_master [instance_master $end]
  if {[string match *lgcp* $end_master]} {
    return "clock gate enable"
  }
  if {[string match *u_align.above* $end_name] || [string match *head_index* $start_name]} {
    return "pointer update"
  }
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return "port budget"
  }
  if {[string match RM_IHPSG13* $start_master] || [string match RM_IHPSG13* $end_master]} {
    return "macro access"
  }
  if {$start_master eq "hsw_slice" || $end_master eq "hsw_slice"} {
    return "slice boundary"
  }
  return "core logic"
}

set paths_file [open $::env(TRIAL_OUT) w]
puts $paths_file [format "%-18s %8s %8s %5s %8s %8s %6s  %s" group slack start_ns cells cell_ns wire_ns wire% "start -> end"]
foreach path_end [find_timing_paths -path_delay max {*}$scene_args -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  set launch ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$launch eq ""} {
      set launch $arrival
    }
    if {$previous ne ""} {
      set delta [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set cell_delay [expr {$cell_delay + $delta}]
        incr cells
      } else {
        set wire_delay [expr {$wire_delay + $delta}]
      }
    }
    set previous $arrival
  }
  set total [expr {$cell_delay + $wire_delay}]
  set wire_share [expr {$total > 0 ? 100.0 * $wire_delay / $total : 0.0}]
  puts $paths_file [format "%-18s %8.3f %8.3f %5d %8.3f %8.3f %6.1f  %s -> %s" [path_group $start $end] \
    [get_property $path_end slack] $launch $cells $cell_delay $wire_delay $wire_share \
    [get_full_name $start] [get_full_name $end]]
}
close $paths_file
