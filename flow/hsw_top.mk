# hsw_top, with the four slices as hardened macros

export DESIGN = hsw_top
export DESIGN_JSON = design.json
export SDC_FILE = constraints/hsw_top/flow.sdc

# the slice from its placed views
SLICE_VIEW_FILES = $(SLICE)/views/hsw_slice.lef $(foreach corner,slow typ fast,$(SLICE)/views/hsw_slice_$(corner).lib)
export SLICE_MASTER = hsw_slice
export MACRO_LEFS = $(SLICE)/views/hsw_slice.lef
export MACRO_LIBS_SLOW = $(SLICE)/views/hsw_slice_slow.lib
export MACRO_LIBS_TYP = $(SLICE)/views/hsw_slice_typ.lib
export MACRO_LIBS_FAST = $(SLICE)/views/hsw_slice_fast.lib

# synthesis
export SYNTH_BLACKBOXES = hsw_slice
export SYNTH_UNITS = 1
export SYNTH_EFFORT = medium
export SYNTH_LIBERTY = $(SC_LIB_SLOW) $(MACRO_LIBS_SLOW)

# floorplan
# Slices stacked south to north above the top region, with channels between them and a margin
# round the die. The top region's height follows from its cells at 60 %.
export FLOOR_MARGIN = 20
export FLOOR_CHANNEL = 30
export FLOOR_TOP_UTILIZATION = 60
export FLOOR_SLICE_HALO = 2
export FLOOR_PIN_LAYER_H = Metal3
export FLOOR_PIN_LAYER_V = Metal2
export FLOOR_ROUTING_LAYERS = Metal2-TopMetal1
export FLOOR_MACRO_HALO = $(FLOOR_SLICE_HALO)
export FLOOR_CAPTURE_CHANNEL =

# scan: the top's own flops, without those of the clock controller and the TAP
export SCAN_CHAINS = $(shell sed -n 's/.*TOP_CHAINS *= *\([0-9]*\).*/\1/p' rtl/hsw_pkg.sv)
export SCAN_EXCLUDE = u_occ.* u_tap.*
export SCAN_SYNC_FIRST = *.stage1*

# power grid
# TopMetal2 straps stand over the slices' TopMetal1 supply pins, whose pitch and offset the
# slice's settings give.
export SUPPLY_WIDTH = $(call setting_of,hsw_slice,SUPPLY_WIDTH)
export SUPPLY_PITCH = $(call setting_of,hsw_slice,SUPPLY_PITCH)
export SUPPLY_OFFSET = $(call setting_of,hsw_slice,SUPPLY_OFFSET)
export PDN_RAIL_WIDTH = 0.44
export PDN_TOP_WIDTH = 10.0
export PDN_JOIN_WIDTH = 8.0
# Taps: three per rail on each of the north and south edges, at these shares of the die width,
# each on the nearest TopMetal2 strap of its net.
export PDN_TAPS = N0 0.17 N1 0.5 N2 0.83 S0 0.17 S1 0.5 S2 0.83
export PDN_TAP_LENGTH = 10.0

# placement
export PLACE_DENSITY = 0.65
export PLACE_SEED = 1
export PLACE_SETUP_MARGIN = 0.0
export PICTURE_RESOLUTION = 2.0

# global routing capacity held back per layer
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15

# equivalence
export EQ_CLOCKS = clk pclk tck test_clk[0] test_clk[1] test_clk[2] test_clk[3] test_clk[4]

# targets of the floorplan and scan check
export CHECK_TOP_LAYER = TopMetal1
export CHECK_SUPPLY_LAYER = TopMetal2
export CHECK_UTILIZATION =
export CHECK_UTILIZATION_TOLERANCE =
export CHECK_MACROS = $(SLICE_MASTER)
export CHECK_MACRO_COUNT = 4
export CHECK_MACRO_EDGE =
export CHECK_PIN_SIDES = dm_* west fr_* east * south
export CHECK_CLOCK_WINDOW = 5
export CHECK_GROUP_PORTS = u_slice0 9 u_slice1 22 u_slice2 35 u_slice3 48
export CHECK_GROUP_CHAINS = 13
