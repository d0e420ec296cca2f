source [file join [file dirname [info script]] open.tcl]

# supply pins of the cells and the buffers
add_global_connection -net $::env(POWER_NET) -pin_pattern {^VDD$} -power
add_global_connection -net $::env(GROUND_NET) -pin_pattern {^VSS$} -ground
add_global_connection -net $::env(POWER_NET) -pin_pattern {^VDD!$} -power
add_global_connection -net $::env(POWER_NET) -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net $::env(GROUND_NET) -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power $::env(POWER_NET) -ground $::env(GROUND_NET)

# grid of the level
source [file join [file dirname [info script]] pdn_$::env(DESIGN).tcl]
check_power_grid -net $::env(POWER_NET) -floorplanning
check_power_grid -net $::env(GROUND_NET) -floorplanning

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
