# hsw_slice, the hardened slice

export DESIGN = hsw_slice
export DESIGN_JSON = designs/hsw_slice.json
export SDC_FILE = constraints/hsw_slice/flow.sdc

# macros
export MACRO_LEFS = $(SRAM_LEF)
export MACRO_LIBS_SLOW = $(SRAM_LIB_SLOW)
export MACRO_LIBS_TYP = $(SRAM_LIB_TYP)
export MACRO_LIBS_FAST = $(SRAM_LIB_FAST)

# synthesis
export SYNTH_BLACKBOXES =
export SYNTH_UNITS = 1
export SYNTH_EFFORT = medium
export SYNTH_LIBERTY = $(SC_LIB_SLOW) $(SRAM_LIB_SLOW)

# floorplan
# The core holds the synthesized cells, grown by the scan swap, and the macros at 52 %.
# A core 3.1 times as wide as it is tall stacks four slices and the top region into a die of about 1.5:1.
export FLOOR_UTILIZATION = 52
export FLOOR_ASPECT = 3.1
# Chip integration holds the abstract of release 1.1, so the core keeps that outline.
export FLOOR_CORE_SIZE = 1657.44 536.76
export FLOOR_PIN_PLACES = flow/hsw_slice_pins.txt
export FLOOR_CORE_MARGIN_X = 10.08
export FLOOR_CORE_MARGIN_Y = 11.34
export FLOOR_MACRO_HALO = 10
export FLOOR_CAPTURE_CHANNEL = 20
export FLOOR_PIN_LAYER_H = Metal3
export FLOOR_PIN_LAYER_V = Metal2
export FLOOR_ROUTING_LAYERS = Metal2-Metal5

# scan
export SCAN_CHAINS = $(shell sed -n 's/.*SLICE_CHAINS *= *\([0-9]*\).*/\1/p' rtl/hsw_pkg.sv)
export SCAN_EXCLUDE =
export SCAN_SYNC_FIRST = *.stage1*

# power grid
# The TopMetal1 straps are the slice's supply pins; the top's TopMetal2 straps stand above them,
# so the top reads these three figures from here.
export SUPPLY_WIDTH = 6.0
export SUPPLY_PITCH = 60.0
export SUPPLY_OFFSET = 15.0
export PDN_RAIL_WIDTH = 0.44
# Metal5 straps lie midway between two rails, clear of the rails' via stacks to TopMetal1; over
# a rail they would cut its stacks, and pdngen cannot repair that. Pitch 20 rows, offset 5.5.
export PDN_M5_WIDTH = 2.0
export PDN_M5_PITCH = 75.6
export PDN_M5_OFFSET = 20.79
export PDN_MACRO_M5_WIDTH = 2.0
export PDN_MACRO_M5_PITCH = 15.0
export PDN_MACRO_M5_OFFSET = 5.0

# placement
export WIRE_RC_SIGNAL =
export WIRE_RC_CLOCK =
export PLACE_DENSITY = 0.65
export PLACE_TIMING_DRIVEN = 1
export PLACE_SEED = 1
export PLACE_SETUP_MARGIN = 0.0
# From placement on, setup slack beyond the repairs' margins goes back into area (tools/pnr_stage.tcl):
# 1,500 um2 of the slice's cells, with its setup slack at slow still near 0.3 ns.
export PLACE_SPEND_SLACK = 1
# The SRAMs' constant pins share tie cells, up to the fanout limit of 8 pins a tie (168 ties down
# to 24).
export PLACE_TIE_FANOUT = 8
export PICTURE_RESOLUTION = 1.0

export ROUTE_CLOCK_LAYERS =

# global routing capacity held back per layer, against crowding of Metal2 and Metal3
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# clock tree
# The Liberty fanout limit of 8 binds the tree's leaf clusters and every buffered net; the
# stages report the buffer trees of the test controls and the reset.
export CLOCK_PORT = clk
export MAX_FANOUT = 8
export BUFFERED_PORTS = scan_en test_mode rst_n
export PORT_BUFFER = sg13g2_buf_2
# A diode beside each input port buffer guards the gates behind the pin from the top's wires.
export PORT_DIODE = sg13g2_antennanp
export CTS_CLUSTER_SIZE = 8
export CTS_ROOT_BUFFER = sg13g2_buf_8
# The slice keeps its skew small, since the block's 0.7 ns also covers the top's tree.
export CTS_MAX_SKEW = 0.15
export CTS_SETUP_MARGIN = 0.1
export CTS_HOLD_MARGIN = 0.05
# The demodulator inputs' registers are clocked two buffer levels before the rest of the tree,
# 0.36 ns before the mean at slow, within the 0.5 ns that sign-off allows a port register. In
# shift the top counts these inputs from the clock controller's output, ahead of the slice's
# tree, so the later these registers are clocked, the more hold delay each input takes there.
export CTS_EARLY_PORTS = dm_*
export CTS_EARLY_LEVELS = 2
export CTS_EARLY_LEAF_BUFFER = sg13g2_buf_8
export CTS_EARLY_TRUNK_BUFFER = sg13g2_buf_16
# After the repairs, cells on paths with slack are sized down again, over all such paths. The
# slice's cells take 54.08% of its core without it (the floorplan's 52% and 2 points for the tree,
# repair, hold buffers and port diodes), 53.96% with it, for 0.3 ns of setup slack at slow.
export CTS_RECOVER_PERCENT = 100
export HOLD_ROOM_WIDTH =
export HOLD_ROOM_FILL =
# The SRAMs' clock pins get the SDC's hold uncertainty of 0.05 ns and 0.1 ns more.
export HOLD_UNCERTAINTY_SRAM = 0.15
# hold buffers, percent of the standard-cell area
export HOLD_BUFFER_SHARE_MAX = 8

export TIMING_CARRIED =
export ROUTE_VIOLATIONS_CARRIED = 0

# global and detailed routing
export ANTENNA_DIODE = sg13g2_antennanp
# percent below the antenna ratios of the technology LEF
export ANTENNA_MARGIN = 10
export GROUTE_SETUP_MARGIN = 0.0
export DROUTE_END_ITERATION = 64
# a functional change on the routed database, by a script of OpenROAD commands (flow/eco_change.tcl)
export ECO_CHANGE_SCRIPT =
# hold repair on the routed database, in ns beyond the constraints' uncertainty
export ECO_HOLD_MARGIN = 0.02
export ECO_SHIFT_SDC =
export EXTRACTION_RULES = $(KIT_PLATFORM)/rcx_patterns.rules

# fill and GDS
# Fill cells only: the decap cells break the Metal1 spacing rule M1.b.
export FINISH_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export GDS_FILES = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds/$(SRAM).gds

# Density fill of the GDS, in boxes on the kit's filler datatypes: for each pass a width, a height
# and a gap in um, the largest first. Activ fill keeps off every cell, and all fill off the SRAMs.
# TopMetal2 stays empty: the top's supply straps run over the slice on it, and the top fills it.
export FILL_LAYERS = Activ Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
export FILL_Activ = 4.8 4.8 1.0 4.8 2.0 1.0 2.0 4.8 1.0 1.2 1.2 1.0
# Metal1 fills the rows between the rails with 2 um boxes.
export FILL_Metal1 = 4.0 4.0 0.6 5.0 2.0 0.6 2.0 2.0 0.6
export FILL_Metal2 = 4.0 4.0 0.6 2.0 2.0 0.6
export FILL_Metal3 = 4.0 4.0 0.6 2.0 2.0 0.6
export FILL_Metal4 = 3.0 3.0 1.0 2.0 2.0 0.6
export FILL_Metal5 = 3.0 3.0 0.8 2.0 2.0 0.6
export FILL_TopMetal1 = 8.0 8.0 4.0
export FILL_MACROS = $(SRAM)
export FILL_MACRO_MARGIN = 3.0

# equivalence
export EQ_CLOCKS = clk

# abstract
# The slice's TopMetal1 holds only its supply straps, so the top may route there between them.
export VIEW_OPEN_LAYERS = TopMetal1

# targets of the floorplan and scan check
export CHECK_TOP_LAYER = Metal5
export CHECK_SUPPLY_LAYER = TopMetal1
export CHECK_UTILIZATION = 52
export CHECK_UTILIZATION_TOLERANCE = 2
export CHECK_MACROS = $(SRAM)
export CHECK_MACRO_COUNT = 2
export CHECK_MACRO_EDGE = north
export CHECK_PIN_SIDES = dm_* west fr_* east * south
export CHECK_CLOCK_WINDOW = 5
export CHECK_GROUP_PORTS =
export CHECK_GROUP_CHAINS = 0
