# Clock arrivals at every flop and SRAM clock pin

# the transition at which a register takes its data, from its setup arcs
proc active_transition {vertex} {
  set transition rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "setup"} {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $transition
}

# The port that a clock enters by. A generated clock of the clock controller is traced back
# through the controller's enabled arcs to the port of its master.
proc clock_port {clock} {
  if {![$clock is_generated]} {
    return [get_full_name [lindex [$clock sources] 0]]
  }
  set master_ports {}
  foreach other [all_clocks] {
    if {![$other is_generated] && ![$other is_virtual]} {
      foreach source [$other sources] {
        lappend master_ports [get_full_name $source]
      }
    }
  }
  set ports {}
  foreach start [get_fanin -to [$clock sources] -startpoints_only -trace_arcs enabled] {
    set name [get_full_name $start]
    if {$name in $master_ports && $name ni $ports} {
      lappend ports $name
    }
  }
  if {[llength $ports] != 1} {
    error "clock [get_name $clock] traces back to [llength $ports] clock ports: $ports"
  }
  return [lindex $ports 0]
}

# every register clock pin, and each clock pin of the SRAMs, also those without checks
proc clock_sink_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach macro [get_cells -hierarchical -filter "ref_name == $::env(STA_SRAM)"] {
    foreach pin [get_pins -of_objects $macro] {
      if {[string match *CLK [get_property $pin lib_pin_name]]} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  return $pins
}

# buffers and inverters on a clock path
proc tree_cells {path} {
  set cells 0
  foreach pin [$path pins] {
    if {![$pin is_driver] || [$pin is_top_level_port]} continue
    set cell [[$pin instance] liberty_cell]
    if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      incr cells
    }
  }
  return $cells
}

# The clock arrival at each sink's active transition, once per session:
# {pin {clock {port P edge E kind prop|ideal early A late A cells N}}}, times in seconds.
# Early is the earliest min arrival and late the latest max arrival, both with the OCV derates.
proc clock_sinks {} {
  if {[info exists ::clock_sinks]} {
    return $::clock_sinks
  }
  # arrivals are searched only on demand
  worst_slack -max
  worst_slack -min
  set edge_time {}
  set port_of {}
  foreach clock [all_clocks] {
    lassign [$clock waveform] rise fall
    dict set edge_time [get_name $clock] ^ $rise
    dict set edge_time [get_name $clock] v $fall
    if {![$clock is_virtual]} {
      dict set port_of [get_name $clock] [clock_port $clock]
    }
  }

  set ::clock_sinks {}
  dict for {name pin} [clock_sink_pins] {
    dict set ::clock_sinks $name {}
    set vertex [lindex [$pin vertices] 0]
    set transition [active_transition $vertex]
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) \(clock (prop|ideal)\)} [$path tag] \
              -> clock mark kind]} continue
        set arrival [$path arrival]
        set key [expr {$side eq "min" ? "early" : "late"}]
        if {[dict exists $::clock_sinks $name $clock $key]} {
          set known [dict get $::clock_sinks $name $clock $key]
          if {$side eq "min" ? $arrival >= $known : $arrival <= $known} continue
        }
        dict set ::clock_sinks $name $clock port [dict get $port_of $clock]
        dict set ::clock_sinks $name $clock edge [dict get $edge_time $clock $mark]
        dict set ::clock_sinks $name $clock kind $kind
        dict set ::clock_sinks $name $clock $key $arrival
        if {$side eq "max"} {
          dict set ::clock_sinks $name $clock cells [tree_cells $path]
        }
      }
      $paths finish
    }
  }
  return $::clock_sinks
}
