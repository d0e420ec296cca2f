# Port groups
set west_inputs [get_ports {dm_*}]
set east_outputs [get_ports {fr_*}]
set south_inputs [get_ports {cfg_* bist_hold bist_en bist_port bist_we bist_re bist_addr* bist_data bist_clear}]
set south_outputs [get_ports {st_* ev_* bist_fail*}]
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
