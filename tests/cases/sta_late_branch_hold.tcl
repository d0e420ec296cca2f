# Slice 0's clock made 3 ns late at its clock controller mux, and tdo without its budget: the flat
# timing check must find hold misses on the paths into slice 0 and one unconstrained endpoint.
set mux u_occ.u_mux_core1.u_mux
set_assigned_delay -cell -from [get_pins "$mux/A0 $mux/A1"] -to [get_pins $mux/X] 3.0
set_false_path -to [get_ports tdo]
