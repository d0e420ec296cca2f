# LEF views and one DEF in a fresh session, and a report that each check writes

set_thread_count $::env(PHYS_THREADS)
foreach lef $::env(PHYS_LEFS) {
  read_lef $lef
}
read_def $::env(PHYS_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

file mkdir [file dirname $::env(PHYS_REPORT)]
set report_file [open $::env(PHYS_REPORT) w]
puts $report_file "# $::env(PHYS_DEF)"

proc say {line} {
  puts $::report_file $line
  puts $line
}

# Lists every miss, then stops the session with the message if there was one.
proc finish {misses message} {
  foreach miss $misses {
    say "MISS: $miss"
  }
  close $::report_file
  if {[llength $misses]} {
    error $message
  }
}
