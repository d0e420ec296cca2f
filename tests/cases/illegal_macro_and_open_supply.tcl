# The placed level with a macro a grid step off, then with one cell's supply pin open, then with
# one output's delay taken away: the placement stage's checks must stop on each.

source flow/open.tcl

set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y - 1}]
$macro setPlacementStatus FIRM
if {![catch {source flow/checks.tcl} message]} {
  error "checks passed a macro off the manufacturing grid"
}
puts "CAUGHT: $message"
$macro setPlacementStatus PLACED
$macro setLocation $x $y
$macro setPlacementStatus FIRM

foreach inst [$block getInsts] {
  set pin [$inst findITerm VDD]
  if {![[$inst getMaster] isBlock] && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
    set supply [$pin getNet]
    $pin disconnect
    break
  }
}
if {![catch {source flow/checks.tcl} message]} {
  error "checks passed a cell with its supply pin open"
}
puts "CAUGHT: $message"
$pin connect $supply

unset_output_delay -clock clk [get_ports fr_valid*]
if {![catch {source flow/checks.tcl} message]} {
  error "checks passed an output without a delay"
}
puts "CAUGHT: $message"
puts "ALL FAULTS STOPPED THE CHECKS"
