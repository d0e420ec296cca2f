# A routed slice that keeps one shape of each supply pin, so that its grid is fed over a single
# TopMetal1 strap per net, which the slice's IR check must reject.

foreach lef $::env(PHYS_LEFS) {
  read_lef $lef
}
read_def $::env(PHYS_DEF)
set block [ord::get_db_block]

foreach net {VDD VSS} {
  set kept 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {$kept} {
          odb::dbBox_destroy $box
        }
        set kept 1
      }
    }
  }
}

write_def $::env(PHYS_CASE_DEF)
