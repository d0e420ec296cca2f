# Synthesis of one level with gatesyn; the Makefile passes the level's settings in the environment

set_thread_count $::env(THREADS)

# libraries: slow corner first, since the first sets the units
foreach liberty $::env(SYNTH_LIBERTY) {
  read_liberty $liberty
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their borders only as groups of cells, so that logic is still optimized across them
# and the cells can be counted by unit.
if {$::env(SYNTH_UNITS) ne ""} {
  set_keep_hierarchy -all -across -min_size 200
}

# design
set read_options [list -top $::env(DESIGN)]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(SYNTH_SOURCES)
# The constraints source the speed grade from the folder above their own, which an SDC file may
# read only where -read_dir names it.
read_sdc -read_dir /opt/signoff -read_dir [file dirname [file dirname $::env(SDC_FILE)]] $::env(SDC_FILE)

# Instantiated clock gates and clock muxes stay as written, also where their enable is constant.
foreach master $::env(SYNTH_KEEP_CELLS) {
  set cells [get_cells -hierarchical -quiet -filter "ref_name == $master"]
  puts "kept as instantiated: [llength $cells] $master"
  if {[llength $cells] > 0} {
    set_dont_touch $cells
  }
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage > $::env(REPORTS)/synth_cells.rpt
report_checks -path_count 20 -format end > $::env(REPORTS)/synth_paths.rpt
report_checks -path_count 5 > $::env(REPORTS)/synth_worst.rpt
write_netlist -flat -paths $::env(SYNTH_NETLIST)
