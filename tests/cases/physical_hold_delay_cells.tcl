# A routed slice in which every buffer that no hold repair recorded is swapped for the library's
# largest delay cell under a plain name, so that delay cells take over a tenth of the cell area.
# check-hold-buffers must count them by their master and reject the slice.

foreach lef $::env(PHYS_LEFS) {
  read_lef $lef
}
read_def $::env(PHYS_DEF)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set recorded {}
set record [open $::env(PHYS_HOLD_RECORD)]
foreach line [split [read $record] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  dict set recorded [lindex $line 0] 1
}
close $record

set swapped 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![dict exists $recorded [$inst getName]]} {
    $inst swapMaster $delay
    $inst rename case_delay_[incr swapped]
  }
}
puts "$swapped buffers swapped for delay cells"

write_def $::env(PHYS_CASE_DEF)
