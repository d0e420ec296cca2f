# The top of release 1.4: its 1.3 layout read on the ECO'd slice's abstract, and written again

set_thread_count $::env(THREADS)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
