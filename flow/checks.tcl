# Rules that the placed design must meet; each miss stops the stage

# every endpoint constrained, every register clocked, no loop
with_output_to_variable setup_findings {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops
}
if {[string trim $setup_findings] ne ""} {
  puts $setup_findings
  error "check_setup: unconstrained endpoints, unclocked registers or loops"
}

# macros inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro [$inst getName] is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# every supply pin on its net, and each net one connected grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are not connected"
}
check_power_grid -net $::env(POWER_NET)
check_power_grid -net $::env(GROUND_NET)
