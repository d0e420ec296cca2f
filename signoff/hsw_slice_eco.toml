include = "signoff/hsw_slice.limits.toml"
design = "designs/hsw_slice_eco.json"

# Release 1.4: the ECO'd 1.3 slice, compared with the new RTL and its synthesis

# The core clock of release 1.3, 130 MHz at the slow corner, in every mode that runs it.
[[goal]]
figure = "period_ns"
max = 7.692

# Release 1.2 cut functional power by 15% from release 1.1's 32.57 mW per slice, and releases 1.3 and
# 1.4 keep that budget at 130 MHz.
[[goal]]
figure = "power_mw"
max = 27.7

[files]
synth = "build/eco/synth/hsw_slice/synth.v"
def = "build/eco/hsw_slice/final.def"
gds = "build/eco/hsw_slice/final.gds"

# The ECO adds the lock rule's flops and their logic to the routed 1.3 slice and touches nothing
# else of its layout. The filler cells that the change takes out and the finish stage places again
# around the new cells are not judged as placement, so they need no entry here.
[frozen]
start = "build/hsw_slice/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_align.outage*", "u_align.running_before*", "u_corr.main_run*", "u_corr.main_before*", "u_corr.main_kept*",
  "u_corr.div_kept*", "eco_lock_clock_*", "u_align._1727_", "u_align._1728_"]
reason = "the lock rule's new flops (eco/rtl.patch: u_align.outage and running_before, u_corr.main_run, main_before, main_kept and div_kept) are new sinks of the clock tree, fed by two new leaf buffers (eco_lock_clock_*) where no leaf nearby had room; u_align._1727_ and _1728_ were the old next-state logic of u_align.meas_peak_ok, dead once that register takes the rule's new logic, and the change script removes them (eco/lock_clean.tcl)"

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
sdc = ["build/eco/src/constraints/hsw_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/hsw_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/eco/src/constraints/hsw_slice/capture.sdc"]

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
