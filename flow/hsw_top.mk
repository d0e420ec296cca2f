# hsw_top, with the four slices as hardened macros

export DESIGN = hsw_top
export DESIGN_JSON = design.json
export SDC_FILE = constraints/hsw_top/flow.sdc

# the slice from its routed views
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
# round the die. The top region's height follows from its cells at FLOOR_TOP_UTILIZATION.
# The side margins carry the vertical wires that TopMetal1 over the slices has no room for: at
# 20 um the global route overflowed by some 500 to 2,400 tracks there, at 40 um by 12.
export FLOOR_MARGIN = 40
# Rows in the side margins, from this far off the die edge up to the slices' halo, hold the
# buffers of the demodulator and framer ports. Without them each of these nets ran down the
# margin to the top region and back, and overflowed there.
export FLOOR_COLUMN_EDGE = 4.8
# The core reaches this close to the south and north die edges, so that the margins' wide joins
# fit between it and the top region or the last slice. It starts a whole number of row pairs
# below the region, which keeps each rail on the net that the channels' joins expect beside it.
export FLOOR_CORE_EDGE_Y = 3
export FLOOR_PORT_BUFFER = sg13g2_buf_2
export FLOOR_COLUMN_FILL = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# Islands of rows at the middle of each channel, between its two supply joins, hold the clock
# controller's mux for the slice and a clock buffer in front of its clock pin.
export FLOOR_ISLAND_WIDTH = 150
export FLOOR_CHANNEL_KEEP = 13.2
export FLOOR_CLOCK_BUFFER = sg13g2_buf_16
export FLOOR_CLOCK_MUX = sg13g2_mux2_2
export FLOOR_SLICE_CLOCK_PIN = clk
export FLOOR_CHANNEL = 30
# The top's own logic is held to its region, which also takes the tree, hold and port buffers:
# at 60 % of the synthesized cells it filled to 95 %, and new buffers went far up the columns.
export FLOOR_TOP_UTILIZATION = 45
# the region of release 1.1's outline, which chip integration holds: 56 rows, 211.68 um
export FLOOR_REGION_ROWS = 56
export FLOOR_PIN_PLACES = flow/hsw_top_pins.txt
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
export PDN_JOIN_WIDTH = 4.0
# Two pairs of joins in each of the south and north margins, wider than the channels' and packed
# 2 um apart, sit this much below the middle of their band, which keeps the upper one of the south
# margin 3.9 um clear of the via stacks on the top region's first rail. At 1.78 um from it, that
# rail lost its stacks and sign-off read a drop of 1.18% on its cells.
export PDN_EDGE_JOIN_PAIRS = 2
export PDN_EDGE_JOIN_WIDTH = 6.5
export PDN_EDGE_JOIN_SPACING = 2.0
export PDN_EDGE_JOIN_SHIFT = 1.0
# Taps: three per rail on each of the north and south edges, at these shares of the die width,
# each on the nearest TopMetal2 strap of its net.
export PDN_TAPS = N0 0.17 N1 0.5 N2 0.83 S0 0.17 S1 0.5 S2 0.83
export PDN_TAP_LENGTH = 10.0
# a Metal4 pair down each side column, from this far inside the core's edge
export PDN_COLUMN_WIDTH = 1.6
export PDN_COLUMN_SPACING = 1.6
export PDN_COLUMN_OFFSET = 1.0

# placement
# Long vertical wires cross the slices on TopMetal1, so the estimates take its resistance and
# capacitance from the kit's LEF for vertical wires (kohm and pF per um), and the kit's means for
# horizontal ones. With the means alone, repair strung repeaters down the side columns, and the
# tree builder saw a 2.1 ns slew on the trunk to slice 3 and delayed the whole top to match.
export WIRE_RC_SIGNAL = 2.07259E-03 1.73072E-04 1.28E-05 1.10E-04
export WIRE_RC_CLOCK = 2.48603E-03 1.44812E-04 1.28E-05 1.10E-04
export PLACE_DENSITY = 0.65
# Timing-driven placement gave each slice its own repeaters on the shared configuration and BIST
# nets, and the extra wires crossed the slices below. The top meets timing by 2 ns without it.
export PLACE_TIMING_DRIVEN = 0
export PLACE_SEED = 1
export PLACE_SETUP_MARGIN = 0.0
export PLACE_SPEND_SLACK = 0
export PLACE_TIE_FANOUT =
export PICTURE_RESOLUTION = 2.0

# Clock nets keep to Metal5 and TopMetal1, apart from the nets at clock pins. The trunks from the
# clock controller to the islands' clock buffers then climb on TopMetal1. Routed in the side
# margins on Metal2, one reached its slice with a 1.5 ns slew.
export ROUTE_CLOCK_LAYERS = Metal5-TopMetal1

# global routing capacity held back per layer
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.0

# clock tree
# The tree builder takes the slices' insertion from their timing views and balances the top's
# own registers against it. The five core outputs of the clock controller and its APB output
# are the roots behind which the groups' trees hang.
export CLOCK_PORT = clk pclk tck test_clk[0] test_clk[1] test_clk[2] test_clk[3] test_clk[4]
export MAX_FANOUT = 8
export BUFFERED_PORTS = scan_en test_mode rst_n
export PORT_BUFFER = sg13g2_buf_2
export PORT_DIODE =
export CTS_CLUSTER_SIZE = 8
export CTS_ROOT_BUFFER = sg13g2_buf_8
export CTS_MAX_SKEW = 0.3
export CTS_SETUP_MARGIN = 0.1
export CTS_HOLD_MARGIN = 0.05
export CTS_EARLY_PORTS =
# no sizing down after the repairs
export CTS_RECOVER_PERCENT =
# Before hold repair, the fill in the side columns is taken out within this far of the slices,
# for the hold buffers of the demodulator and framer paths.
export HOLD_ROOM_WIDTH = 20
export HOLD_ROOM_FILL = column_fill_*
export HOLD_UNCERTAINTY_SRAM = 0.15
export HOLD_BUFFER_SHARE_MAX = 8

# Timing misses that the tree and global routing may carry on to the repairs on the routed
# database, which must meet them; none now.
export TIMING_CARRIED =
# Whether the routed stages carry routing and antenna violations on to the GDS for sign-off to
# judge; not needed now.
export ROUTE_VIOLATIONS_CARRIED = 0

# global and detailed routing
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_MARGIN = 10
export GROUTE_SETUP_MARGIN = 0.0
export DROUTE_END_ITERATION = 64
# a functional change on the routed database, by a script of OpenROAD commands (flow/eco_change.tcl)
export ECO_CHANGE_SCRIPT =
# hold repair on the routed database, in ns beyond the constraints' uncertainty
export ECO_HOLD_MARGIN = 0.02
# Hold in shift is repaired first under the shift mode's own constraints. The flow constraints
# time the demodulator and framer ports against clk only, while in shift they count from the
# clock controller's outputs, which only the mode's generated clocks carry; sign-off found 281
# of these paths short by up to 0.52 ns at slow.
export ECO_SHIFT_SDC = constraints/hsw_top/shift.sdc
export EXTRACTION_RULES = $(KIT_PLATFORM)/rcx_patterns.rules

# fill and GDS, the slices from their own GDS
export FINISH_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export GDS_FILES = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds/$(SRAM).gds \
  $(SLICE)/final.gds

# equivalence
export EQ_CLOCKS = clk pclk tck test_clk[0] test_clk[1] test_clk[2] test_clk[3] test_clk[4]

# abstract: every layer up to TopMetal1 stays closed
export VIEW_OPEN_LAYERS =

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
