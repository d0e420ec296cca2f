# A hold-cell record for a layout from before the flow kept one, releases 1.0 to 1.2, whose hold
# repairs named every cell that they inserted hold*. It lists those names.

foreach lef $::env(PHYS_LEFS) {
  read_lef $lef
}
read_def $::env(PHYS_DEF)

set record [open $::env(PHYS_HOLD_RECORD) w]
puts $record "# cells named hold* in $::env(PHYS_DEF)"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    puts $record [list [$inst getName]]
    incr count
  }
}
close $record
puts "$count cells named hold*"
