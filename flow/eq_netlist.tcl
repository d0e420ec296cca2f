set_thread_count $::env(THREADS)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $::env(STAGE_INPUT)

# The scan outputs leave this copy of the netlist, as they leave the reference: with scan_en
# held at 0 they carry no function of the RTL.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(STAGE_OUTPUT)
