# A routed slice whose northmost tenth of rows is removed, so that the same cells fill a smaller
# core, which check-utilization must reject.

foreach lef $::env(PHYS_LEFS) {
  read_lef $lef
}
read_def $::env(PHYS_DEF)
set block [ord::get_db_block]

set core [$block getCoreArea]
set cut [expr {[$core yMax] - [$core dy] / 10}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $cut} {
    odb::dbRow_destroy $row
  }
}

write_def $::env(PHYS_CASE_DEF)
