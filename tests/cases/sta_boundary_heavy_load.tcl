# Slice 2's dm_data[5] given 1 pF more on the top's wire, over 80% of the limit of any buffer
# up to sg13g2_buf_4: the boundary check must name that slice pin for its driver's capacitance.
set_load 1.0 [get_nets -of_objects [get_pins {u_slice2/dm_data[5]}]]
