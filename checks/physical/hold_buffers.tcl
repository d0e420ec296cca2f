# Hold buffers as a share of the standard-cell area of one level

source [file join [file dirname [info script]] open_def.tcl]

# The same rule as the stage reports: repair names its hold cells hold*, and of these the
# buffers and delay cells count. Macros and fill cells are left out of the area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *fill* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] && [regexp {buf|dly} [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0} {
  error "no standard cells in $::env(PHYS_DEF)"
}

set limit $::env(PHYS_HOLD_SHARE_MAX)
set share [expr {100.0 * $hold_area / $cell_area}]
say [format "hold buffers %d, %.1f um2, %.2f %% of %.1f um2 of standard cells (limit %s %%)" \
  $hold_count $hold_area $share $cell_area $limit]

set misses {}
if {$share >= $limit} {
  lappend misses [format "hold buffers take %.2f %% of the standard-cell area, at or above %s %%" $share $limit]
}
finish $misses "hold-buffer limit missed"
