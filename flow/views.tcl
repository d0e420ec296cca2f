source [file join [file dirname [info script]] open.tcl]

# timing view of one corner, from a session that holds only that corner, on the routed
# level's extracted wires and its built clock tree
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN) $::env(VIEW_LIB)

if {$::env(VIEW_LEF) eq ""} {
  return
}

# Abstract. The routing layers are closed over the whole level, since its signals use them all.
# Layers in VIEW_OPEN_LAYERS hold only supply straps, which stand as pins, so the level above
# may route between them.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF).full
set full [open $::env(VIEW_LEF).full]
set text [read $full]
close $full
file delete $::env(VIEW_LEF).full

set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
set obstructions [string range $text $start $end]
foreach layer $::env(VIEW_OPEN_LAYERS) {
  if {$start < 0 || ![regsub "\n *LAYER $layer ;\n *RECT \[^;\]*;" $obstructions "" obstructions]} {
    error "no $layer obstruction in the abstract"
  }
}
set text [string replace $text $start $end $obstructions]

set abstract [open $::env(VIEW_LEF) w]
puts -nonewline $abstract $text
close $abstract
