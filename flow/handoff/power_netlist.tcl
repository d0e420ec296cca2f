# Netlist of the routed level with its supply connections, for LVS at the chip

set_thread_count $::env(THREADS)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $::env(STAGE_INPUT)
write_verilog -include_pwr_gnd $::env(STAGE_OUTPUT)
