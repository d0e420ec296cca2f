# The top's wire into slice 1's bist_en and its wire out of slice 2's ev_switch each made 4 ns late,
# far past the 4.35 ns that the slice leaves the top on either side: the share check must name
# exactly these two pins. Slice 0's bist_en hangs on the same top net by a wire of its own and
# must stay within its budget.
set inside_loads [get_pins -of_objects [get_nets u_slice1/bist_en] -filter "direction == input"]
set top_driver [get_pins -of_objects [get_nets -of_objects [get_pins u_slice1/bist_en]] -filter "direction == output"]
set_assigned_delay -net -max -from $top_driver -to $inside_loads 4.0

set inside_driver [get_pins -of_objects [get_nets u_slice2/ev_switch] -filter "direction == output"]
set top_loads [get_pins -of_objects [get_nets -of_objects [get_pins u_slice2/ev_switch]] -filter "direction == input"]
set_assigned_delay -net -max -from $inside_driver -to $top_loads 4.0
