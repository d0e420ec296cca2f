# Port groups
proc port_bits {name first count} {
  set bits {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return [get_ports $bits]
}

# The register file reads only pwdata[15:0] and pstrb[1:0]. The other bits drive nothing and
# get no budget: on the built tree an input delay there counts as an unconstrained endpoint.
set apb_inputs [concat [get_ports {paddr* psel penable pwrite}] [port_bits pwdata 0 16] [port_bits pstrb 0 2]]
set apb_outputs [get_ports {prdata* pready pslverr}]
set tap_inputs [get_ports {tms tdi}]
set tap_outputs [get_ports tdo]
set top_scan_inputs [port_bits scan_in 0 9]
set top_scan_outputs [port_bits scan_out 0 9]

foreach slice {0 1 2 3} {
  set demodulator($slice) [concat \
    [port_bits dm_data [expr {32 * $slice}] 32] \
    [port_bits dm_valid [expr {2 * $slice}] 2] \
    [port_bits dm_frame_start [expr {2 * $slice}] 2] \
    [port_bits dm_cw_start [expr {2 * $slice}] 2] \
    [port_bits dm_cw_end [expr {2 * $slice}] 2] \
    [port_bits dm_cw_pass [expr {2 * $slice}] 2] \
    [port_bits dm_cw_mse [expr {32 * $slice}] 32]]
  set framer($slice) [concat \
    [port_bits fr_data [expr {16 * $slice}] 16] \
    [port_bits fr_valid $slice 1] \
    [port_bits fr_frame_start $slice 1] \
    [port_bits fr_cw_start $slice 1] \
    [port_bits fr_cw_pass $slice 1] \
    [port_bits fr_branch $slice 1]]
  set slice_scan_inputs($slice) [port_bits scan_in [expr {9 + 13 * $slice}] 13]
  set slice_scan_outputs($slice) [port_bits scan_out [expr {9 + 13 * $slice}] 13]
}

set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# Boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
