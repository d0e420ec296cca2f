# The level's flow constraints with one exception on a port that does not exist, on which a
# layout stage must stop.
source [file join constraints $::env(DESIGN) flow.sdc]
set_false_path -from [get_ports no_such_port]
