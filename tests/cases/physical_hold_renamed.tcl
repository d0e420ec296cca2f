# A routed slice in which every cell that the hold repairs recorded carries another name, as if
# a later step had renamed them. check-hold-buffers must refuse to count it.

foreach lef $::env(PHYS_LEFS) {
  read_lef $lef
}
read_def $::env(PHYS_DEF)
set block [ord::get_db_block]

set record [open $::env(PHYS_HOLD_RECORD)]
set renamed 0
foreach line [split [read $record] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set inst [$block findInst [lindex $line 0]]
  if {$inst ne "NULL"} {
    $inst rename case_cell_[incr renamed]
  }
}
close $record
puts "$renamed recorded cells renamed"
if {$renamed == 0} {
  error "no recorded cell found in $::env(PHYS_DEF)"
}

write_def $::env(PHYS_CASE_DEF)
