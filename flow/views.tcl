source [file join [file dirname [info script]] open.tcl]

# timing view of one corner, from a session that holds only that corner, on the routed
# slice's extracted wires and its built clock tree
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN) $::env(VIEW_LIB)

# Abstract: Metal1 to Metal5 are closed over the whole slice, since its signals will use them all.
# TopMetal1 holds only the supply straps, which stand as pins, so the top may route between them.
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF).full
  set full [open $::env(VIEW_LEF).full]
  set text [read $full]
  close $full
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  set obstructions [string range $text $start $end]
  if {$start < 0 || ![regsub {\n *LAYER TopMetal1 ;\n *RECT [^;]*;} $obstructions "" obstructions]} {
    error "no TopMetal1 obstruction in the abstract"
  }
  set text [string replace $text $start $end $obstructions]
  set abstract [open $::env(VIEW_LEF) w]
  puts -nonewline $abstract $text
  close $abstract
  file delete $::env(VIEW_LEF).full
}
