# One address pin of slice 0's main SRAM with its setup and hold checks switched off in the
# functional mode, where the SRAM's enables are live: the flat timing check must count it as an
# unconstrained endpoint, not as one that the held enables leave free.
set_disable_timing -from A_CLK -to {A_ADDR[0]} [get_cells u_slice0/u_sram_main.u_ram]
