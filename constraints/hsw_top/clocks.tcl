source [file join [file dirname [info script]] .. speed_grade.tcl]

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# TAP clock
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Shift clocks
# The tester staggers the five groups' rising edges by 10 ns within one 50 ns period.
foreach group {0 1 2 3 4} {
  set rise [expr {10.0 * $group}]
  create_clock -name test_clk$group -period 50.0 -waveform [list $rise [expr {$rise + 25.0}]] [get_ports "test_clk\[$group\]"]
  set_clock_uncertainty -setup 1.5 [get_clocks test_clk$group]
  set_clock_uncertainty -hold 0.05 [get_clocks test_clk$group]
}
