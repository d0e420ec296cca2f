# Libraries, the design as the stage before left it, and the flow constraints

set_thread_count $::env(THREADS)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}

if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
} else {
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN)
}

read_sdc $::env(SDC_FILE)
source $::env(KIT_RC)

foreach kind {signal clock} {
  set values $::env(WIRE_RC_[string toupper $kind])
  if {$values ne ""} {
    lassign $values h_resistance h_capacitance v_resistance v_capacitance
    set_wire_rc -$kind -h_resistance $h_resistance -h_capacitance $h_capacitance \
      -v_resistance $v_resistance -v_capacitance $v_capacitance
  }
}

# The barred cells of synthesis stay barred, so repairs keep every register the one scan flop.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
