source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $::env(FLOOR_ROUTING_LAYERS)
foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# the layout program's own settings of the design, where tools/ gives any
if {[info procs pnr_design_settings] ne ""} {
  pnr_design_settings
}

global_placement {*}[expr {$::env(PLACE_TIMING_DRIVEN) ? "-timing_driven" : ""}] -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
