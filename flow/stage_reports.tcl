# Reports of a stage in REPORTS/STAGE_*.rpt, and the rules that stop it

# timing at both corners: paths, clock latency and skew, and a summary

proc report_stage_timing {stage} {
  set reports $::env(REPORTS)
  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_hold.rpt
  report_checks -path_delay min -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_hold_slow.rpt

  set summary [open $reports/${stage}_timing.rpt w]
  foreach corner {slow fast} {
    puts $summary [format "%-4s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %9.3f ns" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  puts $summary ""
  foreach corner {slow fast} {
    puts $summary "clock latency and skew, $corner corner"
    with_output_to_variable latency { report_clock_latency -scenes $corner -digits 3 }
    with_output_to_variable skew { report_clock_skew -scenes $corner -digits 3 }
    puts $summary "$latency\n$skew"
  }

  # hold into the SRAMs, whose clock pins carry a larger hold uncertainty
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach corner {slow fast} {
      set path_end [lindex [find_timing_paths -path_delay min -scenes $corner -to [get_pins "[$inst getName]/*"] \
        -group_path_count 1] 0]
      puts $summary [format "hold into %s at %s: %.3f ns at %s" [$inst getName] $corner \
        [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
    }
  }
  puts $summary ""

  puts $summary "worst setup paths at slow: slack, cells on the path (buffers), start, end"
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 20 \
      -endpoint_path_count 1 -sort_by_slack] {
    set cells 0
    set buffers 0
    set start [get_property $path_end startpoint]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]
          && ([get_property $start is_port] || [$pin instance] ne [$start instance])} {
        set master [get_property [$pin instance] ref_name]
        if {[string match *buf* $master] || [string match *inv* $master]} {
          incr buffers
        }
        incr cells
      }
    }
    puts $summary [format "%8.3f  %3d (%3d)  %s -> %s" [get_property $path_end slack] $cells $buffers \
      [get_full_name $start] [get_full_name [get_property $path_end endpoint]]]
  }
  puts $summary ""
  puts $summary "worst hold paths at fast: slack, start, end"
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 10 \
      -endpoint_path_count 1 -sort_by_slack] {
    puts $summary [format "%8.3f  %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $summary
}

# Hold repair. The cells that it inserts, and the buffers of other steps that it turns into delay
# cells, are kept on the block as a property, so that every later stage and the final count find
# them whatever their names.
proc repair_hold {margin} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -hold -hold_margin $margin
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]
        || ([string match $::env(DELAY_CELLS) $master] && ![string match $::env(DELAY_CELLS) [dict get $before $name]])} {
      lappend added $name
    }
  }
  set record [odb::dbStringProperty_find $block hold_cells]
  if {$record eq "NULL"} {
    set record [odb::dbStringProperty_create $block hold_cells ""]
  }
  $record setValue [concat [$record getValue] $added]
  puts "hold repair: [llength $added] cells"
}

# the recorded hold cells that are still in the block
proc hold_cells {} {
  set block [ord::get_db_block]
  set record [odb::dbStringProperty_find $block hold_cells]
  if {$record eq "NULL"} {
    return {}
  }
  lmap name [$record getValue] {
    if {[$block findInst $name] eq "NULL"} continue
    set name
  }
}

# Hold buffers as a share of the standard-cell area, against the specification's limit. They
# are counted by function: every cell that hold repair inserted and every delay cell, wherever
# it stands. Macros and fill cells are left out of the area.
proc report_hold_buffers {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set recorded [dict create]
  foreach name [hold_cells] {
    dict set recorded $name 1
  }
  set cell_area 0
  set hold_area 0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *fill* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $recorded [$inst getName]] || [string match $::env(DELAY_CELLS) [$master getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  set report [open $::env(REPORTS)/${stage}_hold_buffers.rpt w]
  puts $report [format "hold and delay cells %d, %.1f um2, %.2f %% of %.1f um2 of standard cells (limit %s %%)" \
    $hold_count $hold_area $share $cell_area $::env(HOLD_BUFFER_SHARE_MAX)]
  close $report
  if {$share >= $::env(HOLD_BUFFER_SHARE_MAX)} {
    error [format "hold buffers take %.2f %% of the cell area" $share]
  }
}

# setup and hold met at both corners, or the stage stops
proc require_timing_met {{carried {}}} {
  foreach corner {slow fast} {
    foreach {side name} {max setup min hold} {
      set slack [worst_slack -$side -scene $corner]
      if {$slack >= 0} continue
      set miss [format "%s missed at the %s corner: WNS %.3f ns" $name $corner $slack]
      if {$name in $carried} {
        puts "CARRIED: $miss"
      } else {
        error $miss
      }
    }
  }
}

# Violations left by the router, one "violation type" line each in its report, and antenna
# violations; returns their sum
proc report_route_violations {stage drc_file} {
  set drc_report [open $drc_file]
  set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
  close $drc_report
  set antennas [check_antennas -report_file $::env(REPORTS)/${stage}_antennas.rpt]
  set summary [open $::env(REPORTS)/${stage}_summary.rpt w]
  puts $summary "router violations $violations"
  puts $summary "antenna violations $antennas"
  close $summary
  expr {$violations + $antennas}
}
