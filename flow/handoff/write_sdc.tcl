# One mode's constraints as the timer holds them on the routed level, written out in full

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the built tree, as in the routed stages and in sign-off.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

foreach chosen [lsort [array names ::clock_arrival::chosen]] {
  puts "reference pin of [string map {, {: }} $chosen]"
}
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)
