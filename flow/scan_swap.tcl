source [file join [file dirname [info script]] open.tcl]

# Every register becomes the scan flop with the same pins and scan_en on its enable. Registers
# whose names match SCAN_EXCLUDE stay plain and out of the chains. The scan data pins stay open
# until the chains are stitched by location after the first global placement.
set scan_master [[ord::get_db] findMaster $::env(SCAN_SWAP_TO)]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# fence groups, such as the capture registers of the channel, go with the register to its scan flop
set group_of {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set group_of [$inst getName] $group
  }
}

set swapped 0
set excluded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SCAN_FLOP)} {
    continue
  }
  set name [$inst getName]
  set keep 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    lappend excluded $name
    continue
  }

  # swapMaster wants equal pin lists, so the scan flop takes the register's place and name anew
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}.replaced"
  set flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  if {[dict exists $group_of $name]} {
    [dict get $group_of $name] addInst $flop
  }
  incr swapped
}

set report [open $::env(REPORTS)/scan_swap.rpt w]
puts $report "swapped to $::env(SCAN_SWAP_TO)  $swapped"
puts $report "left out by SCAN_EXCLUDE  [llength $excluded]"
foreach name [lsort -dictionary $excluded] {
  puts $report "  $name"
}
close $report
if {$swapped == 0} {
  error "no $::env(SCAN_FLOP) to swap"
}

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
