# Port groups
set west_inputs [get_ports {dm_*}]
set east_outputs [get_ports {fr_*}]
set south_inputs [get_ports {cfg_* bist_hold bist_en bist_port bist_we bist_re bist_addr* bist_data bist_clear}]
set south_outputs [get_ports {st_* ev_* bist_fail*}]
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# Boundary
# The south edge and the scan ports run up to about 1 mm of the top's wire past the slices
# below. For setup, their inputs are driven into a load that gives the slew that the top
# delivers (1.08 ns at most in run r18) with a quarter added, and hold keeps the bare driver.
# Their outputs carry the top's heaviest wire and pins (491 fF in r20) with 12% added, so the
# port buffers are sized for it here. The demodulator and framer ports meet the top's side columns within a
# few microns, and their inputs get 0.26 ns of slew. The test controls and the reset keep the
# bare driver: no mode times a path from them against a budget, and the top's buffer trees
# bring them in at 0.56 ns at most.
set long_inputs [concat $south_inputs $scan_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load -max 0.85 $long_inputs
set_load -max 0.15 $west_inputs
set_load 0.02 [all_outputs]
set_load 0.55 [concat $south_outputs $scan_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
