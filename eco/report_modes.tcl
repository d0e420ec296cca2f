# Slack of one mode at one corner, on a routed slice and its parasitics: worst setup and hold,
# and the ten endpoints with the least setup slack

set_thread_count $::env(THREADS)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(STAGE_INPUT)
read_spef $::env(MODE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(MODE_REPORT) w]
puts $report [format "%s %s %s setup %.3f hold %.3f" $::env(MODE_LABEL) $::env(MODE_NAME) $::env(MODE_CORNER) \
  [worst_slack -max] [worst_slack -min]]
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "  %7.3f  %s -> %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $report
