# The top of release 1.1: the 1.0 layout read on the ECO'd slice's abstract, and written again

set_thread_count $::env(THREADS)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef [file rootname $::env(STAGE_OUTPUT)].spef
