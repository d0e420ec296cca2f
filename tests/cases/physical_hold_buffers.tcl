# A routed slice in which hold repair is taken to have swapped every buffer for a large one of
# its own, hold_case_N, so that these take about a tenth of the cell area, which
# check-hold-buffers must reject.

foreach lef $::env(PHYS_LEFS) {
  read_lef $lef
}
read_def $::env(PHYS_DEF)
set block [ord::get_db_block]
set large [[ord::get_db] findMaster sg13g2_buf_16]

set renamed 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} {
    $inst rename hold_case_[incr renamed]
    $inst swapMaster $large
  }
}
puts "$renamed buffers renamed and enlarged"

write_def $::env(PHYS_CASE_DEF)
