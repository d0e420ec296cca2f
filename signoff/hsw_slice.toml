include = "signoff/hsw_slice.limits.toml"
design = "designs/hsw_slice.json"

# Release 1.3: the core clock at 130 MHz at the slow corner, in every mode that runs it.
[[goal]]
figure = "period_ns"
max = 7.692

# Release 1.2 cut functional power by 15% from release 1.1's 32.57 mW per slice, and release 1.3 keeps that
# budget at 130 MHz.
[[goal]]
figure = "power_mw"
max = 27.7

[files]
synth = "build/hsw_slice/synth.v"
def = "build/hsw_slice/final.def"
gds = "build/hsw_slice/final.gds"

# Cell views
# The flow lays out with the kit's own LEF, whose via rules and TopMetal1 pitch differ from the
# copy in the open flow's platform folder, so sign-off reads the same views.

[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"]

# Modes

[[mode]]
name = "func"
sdc = ["constraints/hsw_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsw_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hsw_slice/capture.sdc"]

# Port budgets
# The top registers every south-edge port on its side. Its share of the core period there is its
# worst measured share with 0.35 ns added (constraints/speed_grade.tcl).

[[timing.port]]
name = ["dm_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["fr_*"]
modes = ["func", "capture"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["cfg_*", "st_*", "ev_*", "bist_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 2.75]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# the top's wires and pins at the south edge and the scan outputs, as in the flow constraints
[[timing.port]]
name = ["st_*", "ev_*", "bist_fail*", "scan_out*"]
load_ff = 550

# Macros

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# Resets and test controls

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the slice's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer, and the tester changes rst_n only while the clocks are stopped"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls, held by case analysis in every mode, and scan_en changes only while all test clocks are low"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped after the floorplan and the chains stitched after global placement, and until then the RTL ties scan_out low"

# Supply
# No power.sources: the slice is fed over its TopMetal1 supply pins, where the top's TopMetal2 straps join it.
