# Slice grid: rails on Metal1, Metal5 across and TopMetal1 upright. The TopMetal1 straps are the
# slice's supply pins, at the pitch and offset that the top's TopMetal2 straps follow.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(PDN_M5_WIDTH) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(SUPPLY_WIDTH) \
  -pitch $::env(SUPPLY_PITCH) -offset $::env(SUPPLY_OFFSET) -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# The stock grid does not reach the buffers: their supply pins stand upright on Metal4, so
# Metal5 straps cross them over the whole macro and join the TopMetal1 straps above.
define_pdn_grid -macro -name buffers -cells $::env(SRAM) -grid_over_boundary
add_pdn_stripe -grid buffers -layer Metal5 -width $::env(PDN_MACRO_M5_WIDTH) \
  -pitch $::env(PDN_MACRO_M5_PITCH) -offset $::env(PDN_MACRO_M5_OFFSET)
add_pdn_connect -grid buffers -layers {Metal4 Metal5}
add_pdn_connect -grid buffers -layers {Metal5 TopMetal1}

pdngen
