source [file join [file dirname [info script]] open.tcl]

# outline, macros, keep-outs and pins of the level
source [file join [file dirname [info script]] floorplan_$::env(DESIGN).tcl]

set_routing_layers -signal $::env(FLOOR_ROUTING_LAYERS)

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
