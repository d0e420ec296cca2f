# Slice 3's clock made 10 ns late at its clock controller mux, far past every other branch: the
# insertion and skew check must name slice 3.
set mux u_occ.u_mux_core4.u_mux
set_assigned_delay -cell -from [get_pins "$mux/A0 $mux/A1"] -to [get_pins $mux/X] 10.0
