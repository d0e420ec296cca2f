# Parasitics of one RC corner from the routed level, with the flow's extraction rules. The rules
# are nominal only: the max and min RC corners scale every ground and coupling capacitance by the
# corner's factor and leave the resistance as it is. Via resistance is the technology LEF's.

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
set scale $::env(HANDOFF_RC_SCALE)
if {$scale != 1.0} {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
}
write_spef $::env(HANDOFF_OUT)
