# The hand-off's netlist session in laypnr only writes a file, so none of its own checks apply.
PNR_CHECKS_handoff_netlist =
