# One mode's constraints read by the timer on a synthesized netlist and written back out

foreach liberty $::env(PERIOD_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(PERIOD_NETLIST)
link_design $::env(PERIOD_DESIGN)
read_sdc $::env(PERIOD_SDC)

write_sdc -no_timestamp -digits 6 $::env(PERIOD_OUT)/written.sdc

# Clocks as the timer holds them. A generated clock has no period until the timer derives it
# from its master.
sta::update_generated_clks
set file [open $::env(PERIOD_OUT)/clocks.txt w]
puts $file "time_unit [sta::unit_scale time]"
if {[info exists ::core_period]} {
  puts $file "core_period $::core_period"
}
foreach clock [all_clocks] {
  set sources {}
  foreach object [get_property $clock sources] {
    lappend sources [get_full_name $object]
  }
  puts $file "clock [get_name $clock] period [get_property $clock period]\
    generated [get_property $clock is_generated] sources [join $sources " "]"
}
close $file

# Ports and their directions
set file [open $::env(PERIOD_OUT)/ports.txt w]
foreach port [get_ports *] {
  puts $file "port [get_full_name $port] [get_property $port direction]"
}
close $file

close [open $::env(PERIOD_OUT)/session.done w]
