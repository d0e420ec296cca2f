# SDF of one routed level at one corner, from its parasitics

foreach lef $::env(SDF_LEF) {
  read_lef $lef
}
foreach liberty $::env(SDF_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(SDF_NETLIST)
link_design $::env(SDF_DESIGN)
read_spef $::env(SDF_SPEF)

# The clocks alone, propagated. The mode's case analysis and port budgets change no delay or
# limit that the SDF holds: the top's SDF came out the same with func's case analysis.
source $::env(SDF_CLOCKS)
set_propagated_clock [all_clocks]

# The timer leaves out the flops' reset arcs unless asked, and the SDF would give them no delay.
set sta_preset_clear_arcs_enabled 1

# Every driver's net must carry parasitics, but for the pins that SDF_OPEN_DRIVERS names.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
puts $annotation
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "no report of the parasitics' annotation"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    set open 0
    foreach pattern $::env(SDF_OPEN_DRIVERS) {
      if {[string match $pattern $pin]} {
        set open 1
      }
    }
    if {!$open} {
      lappend unannotated $pin
    }
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] drivers without parasitics: [lrange $unannotated 0 4]"
}

# The top writes what each hardened instance sees at its pins, the load on its outputs and the slew
# at its inputs, and that instance's own session reads it. Without it the slice's port buffers
# drove only the slice's own wire, against up to 0.3 pF of the top's.
if {[info exists ::env(SDF_BOUNDARY_INSTANCES)]} {
  foreach instance $::env(SDF_BOUNDARY_INSTANCES) {
    set file [open "$::env(SDF_BOUNDARY_PREFIX).$instance.tcl" w]
    puts $file "# Boundary of $instance in [file tail $::env(SDF_NETLIST)], written by tb/gate/sdf.tcl"
    set pins [get_pins $instance/*]
    if {![llength $pins]} {
      error "no pins of $instance"
    }
    foreach pin $pins {
      set port [get_property $pin lib_pin_name]
      if {[get_property $pin direction] eq "output"} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
          continue
        }
        with_output_to_variable text "report_net -digits 5 {[get_full_name $net]}"
        if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
          error "no capacitance of net [get_full_name $net]"
        }
        if {$high eq ""} {
          set high $low
        }
        puts $file "set_load -min $low \[get_ports {$port}\]"
        puts $file "set_load -max $high \[get_ports {$port}\]"
      } else {
        foreach edge {rise fall} {
          foreach limit {min max} {
            puts $file "set_input_transition -$edge -$limit [get_property $pin slew_${limit}_$edge] \[get_ports {$port}\]"
          }
        }
      }
    }
    close $file
  }
}
if {[info exists ::env(SDF_BOUNDARY)] && $::env(SDF_BOUNDARY) ne ""} {
  source $::env(SDF_BOUNDARY)
}

write_sdf -divider . -digits 4 -no_timestamp $::env(SDF_OUT)
puts "SDF written: $::env(SDF_OUT)"
