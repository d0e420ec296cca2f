# Shift group 2 (slice 1) made 5 ns late at its clock controller mux, so that its edges come
# within 6 ns of group 3's: the separation check must reject the pair.
set mux u_occ.u_mux_core2.u_mux
set_assigned_delay -cell -from [get_pins "$mux/A0 $mux/A1"] -to [get_pins $mux/X] 5.0
