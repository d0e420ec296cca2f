source [file join [file dirname [info script]] open.tcl]

# Chains are stitched by location after the first global placement: each clock domain of the
# shift group gets chains in proportion to its flops, each chain takes a strip of flops from
# west to east and runs up its west half and down its east half, so both ends lie at the south
# edge beside the scan ports.

# clock domain of a flop: the clock net behind buffers, inverters and clock gates, named by the
# pin that drives it or, at a port, by the net
set passing {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_1}
set domain_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[[$inst getMaster] getName] ne $::env(SCAN_SWAP_TO)} {
    error "[$inst getName] is a [[$inst getMaster] getName], not a $::env(SCAN_SWAP_TO)"
  }
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    set through ""
    foreach pattern $passing {
      if {[string match $pattern [$master getName]]} {
        set through [expr {[string match *slgcp* [$master getName]] ? "CLK" : "A"}]
      }
    }
    if {$through eq ""} {
      break
    }
    set net [[[$driver getInst] findITerm $through] getNet]
  }
  set root [$net getFirstOutput]
  set domain [expr {$root eq "NULL" ? [$net getName] : "[[$root getInst] getName]/[[$root getMTerm] getName]"}]
  dict lappend domain_flops $domain $inst
}

set total 0
dict for {domain flops} $domain_flops {
  incr total [llength $flops]
}
set chains $::env(SCAN_CHAINS)
if {$total > $chains * $::env(SCAN_MAX_LENGTH)} {
  error "$total scan flops do not fit in $chains chains of $::env(SCAN_MAX_LENGTH)"
}

# chains per domain, largest share first, at least one each
set shares {}
dict for {domain flops} $domain_flops {
  lappend shares [list $domain [llength $flops]]
}
set shares [lsort -integer -decreasing -index 1 $shares]
set left $chains
set domain_chains {}
foreach share $shares {
  lassign $share domain count
  set taken [expr {max(1, int(round(double($count) * $chains / $total)))}]
  set taken [expr {min($taken, $left - ([llength $shares] - [dict size $domain_chains] - 1))}]
  dict set domain_chains $domain $taken
  incr left -$taken
}
dict set domain_chains [lindex $shares 0 0] [expr {[dict get $domain_chains [lindex $shares 0 0]] + $left}]

# strips of equal count from west to east, each walked up its west half and down its east half
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set orders {}
dict for {domain count} $domain_chains {
  set flops [lsort -integer -index 1 [lmap inst [dict get $domain_flops $domain] {
    list $inst {*}[centre $inst]
  }]]
  set size [expr {int(ceil(double([llength $flops]) / $count))}]
  for {set first 0} {$first < [llength $flops]} {incr first $size} {
    set strip [lrange $flops $first [expr {$first + $size - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend orders [list [lindex $strip 0 1] $domain [lmap item [concat $up $down] {lindex $item 0}]]
  }
}
set orders [lsort -integer -index 0 $orders]
if {[llength $orders] != $chains} {
  error "made [llength $orders] chains for $chains scan port pairs"
}
foreach order $orders {
  if {[llength [lindex $order 2]] > $::env(SCAN_MAX_LENGTH)} {
    error "a chain of domain [lindex $order 1] holds [llength [lindex $order 2]] flops"
  }
}

# No chain ends on the first stage of a synchronizer: such a flop changes places with the one
# before it.
set stitched {}
foreach order $orders {
  set flops [lindex $order 2]
  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && [string match $::env(SCAN_SYNC_FIRST) [[lindex $flops $last] getName]]} {
    set flops [lreplace $flops $last-1 $last [lindex $flops $last] [lindex $flops $last-1]]
    incr last -1
  }
  lappend stitched [list [lindex $order 1] $flops]
}

# No chain ends on a flop without a reset either, so that every scan_out is known while the core
# is in reset. Such a flop has its reset pin on a tie cell. The last flop of the chain that has a
# reset, and is no synchronizer's first stage, moves to the end.
proc has_reset {flop} {
  set net [[$flop findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 1
  }
  return [expr {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}
set ordered $stitched
set stitched {}
foreach item $ordered {
  lassign $item domain flops
  set last [expr {[llength $flops] - 1}]
  if {![has_reset [lindex $flops $last]]} {
    set end -1
    for {set index $last} {$index >= 0} {incr index -1} {
      set flop [lindex $flops $index]
      if {[has_reset $flop] && ![string match $::env(SCAN_SYNC_FIRST) [$flop getName]]} {
        set end $index
        break
      }
    }
    if {$end < 0} {
      error "a chain of domain $domain holds no flop with a reset to end on"
    }
    set flop [lindex $flops $end]
    set flops [concat [lreplace $flops $end $end] [list $flop]]
  }
  lappend stitched [list $domain $flops]
}

# scan_in[i] -> SCD ... Q -> SCD ... Q -> scan_out[i]; the tie that held scan_out low goes
set report [open $::env(REPORTS)/scan_chains.rpt w]
set chain 0
foreach item $stitched {
  lassign $item domain flops
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan port pair $chain missing"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$flop getName].scan_q"]
    }
    set previous [$q getNet]
  }

  set tie_net [$scan_out getNet]
  $scan_out disconnect
  while {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set driver [[lindex [$tie_net getITerms] 0] getInst]
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
    set tie_net [expr {$input eq "" ? "NULL" : $input}]
  }
  $scan_out connect $previous

  puts $report "chain $chain  [llength $flops] flops  domain $domain  first [[lindex $flops 0] getName]  last [[lindex $flops end] getName]"
  incr chain
}
close $report

set order_file [open $::env(REPORTS)/scan_chains.txt w]
set chain 0
foreach item $stitched {
  puts $order_file "chain $chain scan_in\[$chain\] scan_out\[$chain\]"
  foreach flop [lindex $item 1] {
    puts $order_file "  [$flop getName]"
  }
  incr chain
}
close $order_file

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
