set ::clock_tree_built 0
source [file join [file dirname [info script]] open_corners.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]

# A buffer at each port that switches, as sign-off asks; the placement stage's repairs left
# about half of the ports without one.
buffer_ports
detailed_placement

# Clock tree to every flop and to the four clock pins of each SRAM. The Liberty fanout limit
# of 8 binds the tree too, so no leaf cluster is larger.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)
report_cts -out_file $::env(REPORTS)/cts.rpt

# constraints again, so the port budgets count from the mean arrival at the registers
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts
report_hold_buffers cts
require_timing_met
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] clock_checks.tcl]

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
