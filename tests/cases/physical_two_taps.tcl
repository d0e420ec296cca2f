# A routed top without the middle tap of VDD on either edge, which the top's IR check must
# reject before it analyses the grid.

foreach lef $::env(PHYS_LEFS) {
  read_lef $lef
}
read_def $::env(PHYS_DEF)
set block [ord::get_db_block]

foreach name {VDD_N1 VDD_S1} {
  odb::dbBTerm_destroy [$block findBTerm $name]
}

write_def $::env(PHYS_CASE_DEF)
