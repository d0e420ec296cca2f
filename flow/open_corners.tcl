# Libraries of both corners, the design as the stage before left it, and the flow constraints.
# A stage sets ::clock_tree_built before it sources this file, so that the constraints' port
# budgets count from the tree once it is built.

set_thread_count $::env(THREADS)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
define_corners slow fast
foreach liberty $::env(LIB_SLOW) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(LIB_FAST) {
  read_liberty -corner fast $liberty
}

read_db $::env(STAGE_INPUT)
source $::env(KIT_RC)

foreach kind {signal clock} {
  set values $::env(WIRE_RC_[string toupper $kind])
  if {$values ne ""} {
    lassign $values h_resistance h_capacitance v_resistance v_capacitance
    set_wire_rc -$kind -h_resistance $h_resistance -h_capacitance $h_capacitance \
      -v_resistance $v_resistance -v_capacitance $v_capacitance
  }
}

set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(FLOOR_ROUTING_LAYERS)
if {$::env(ROUTE_CLOCK_LAYERS) ne ""} {
  set_routing_layers -clock $::env(ROUTE_CLOCK_LAYERS)
}
foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# Flow constraints. Behind the tree the clocks are propagated, and the SRAMs' clock pins get a
# larger hold uncertainty than the SDC's, since hold into the macros is met narrowly otherwise.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $::env(SRAM)} {
        set_clock_uncertainty -hold $::env(HOLD_UNCERTAINTY_SRAM) [get_pins "[$inst getName]/*CLK"]
      }
    }
  }
}
read_constraints

# Routed wires extracted once, with the kit flow's rules, for both corners. The constraints
# follow, so that the port budgets count from the arrivals on these wires, as in sign-off.
proc read_extracted_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  read_constraints
}
