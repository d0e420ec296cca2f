include = "signoff/hsw_top.limits.toml"
design = "designs/hsw_top_eco.json"

# Release 1.4: the 1.3 top on the ECO'd slice

# The core clock of release 1.3, 130 MHz at the slow corner, in every mode that runs it.
[[goal]]
figure = "period_ns"
max = 7.692

# Release 1.2 cut functional power by 15% from release 1.1's 140.75 mW for the block, and releases 1.3 and
# 1.4 keep that budget at 130 MHz.
[[goal]]
figure = "power_mw"
max = 119.6

[files]
synth = "build/hsw_top/synth.v"
def = "build/eco/hsw_top/final.def"
gds = "build/eco/hsw_top/final.gds"

# The top keeps every cell and wire of 1.3; only the slice's views and layout are new.
[frozen]
start = "build/hsw_top/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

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
sdc = ["build/eco/src/constraints/hsw_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/hsw_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/eco/src/constraints/hsw_top/capture.sdc"]

# Macros

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "hsw_slice"
lef = "build/eco/hsw_slice/views/hsw_slice.lef"
gds = "build/eco/hsw_slice/final.gds"
lib = { slow = "build/eco/hsw_slice/views/hsw_slice_slow.lib", typical = "build/eco/hsw_slice/views/hsw_slice_typ.lib", fast = "build/eco/hsw_slice/views/hsw_slice_fast.lib" }
model = [
  "build/eco/src/rtl/hsw_pkg.sv",
  "build/eco/src/rtl/hsw_sync.sv",
  "build/eco/src/rtl/hsw_reset_sync.sv",
  "build/eco/src/rtl/hsw_clock_gate.sv",
  "build/eco/src/rtl/hsw_clock_mux.sv",
  "build/eco/src/rtl/hsw_sram_512x16.sv",
  "build/eco/src/rtl/hsw_bist_collar.sv",
  "build/eco/src/rtl/hsw_corr.sv",
  "build/eco/src/rtl/hsw_ingress.sv",
  "build/eco/src/rtl/hsw_align.sv",
  "build/eco/src/rtl/hsw_select.sv",
  "build/eco/src/rtl/hsw_egress.sv",
  "build/eco/src/rtl/hsw_slice_regs.sv",
  "build/eco/src/rtl/hsw_slice.sv",
]

# Port budgets
# The specification gives presetn and trst_n no budget of their own. The bus releases presetn on a
# pclk edge and the tester releases trst_n against tck, so each takes its interface's budget.

[[timing.port]]
name = ["presetn"]
modes = ["func", "capture"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["trst_n"]
modes = ["func", "capture"]
input_ns = [0.0, 25.0]

# Resets

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice*.rst_n"]
modes = ["func"]
reason = "each slice releases rst_n through its own reset synchronizer, which its own level checks"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the top's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["presetn", "trst_n"]
modes = ["func"]
reason = "asserted asynchronously and released on an edge of their own clock, so they reach the APB and TAP flops directly, as PRESETn and TRST* do, and are timed for recovery and removal against pclk and tck"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "trst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes the resets only while the clocks are stopped"

# Test controls and scan

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held by case analysis in every mode, and scan_en changes only in the dead period with all test clocks low"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func", "capture"]
reason = "the slices' chains take scan_in only while scan_en is high, and these modes hold it low"

# Configuration transfer, pclk to clk

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request"]
reason = "four-phase request of the configuration transfer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.transfer_slice", "u_cfg_sync.transfer_addr", "u_cfg_sync.transfer_data", "u_cfg_sync.transfer_broadcast"]
reason = "held from the request's rise until its acknowledge returns, and taken when the synchronized request is first seen"

# Configuration transfer, clk to pclk

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.acknowledge", "u_cfg_sync.alive_delay", "u_cfg_sync.core_configured"]
reason = "acknowledge of the configuration transfer, core out of reset, and core_ready"

# Snapshot, pclk to clk and back

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.snapshot_request", "u_counters.snapshot_ack"]
reason = "four-phase snapshot handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot_clear"]
reason = "held for the whole request and sampled only in the cycle in which the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from = ["u_counters.g_snapshot[*].counts", "u_counters.g_snapshot[*].status"]
reason = "written only when a request is taken, and read by the APB side only after the acknowledge has returned"

# BIST, tck to clk and back

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_request", "u_mbist.start_ack"]
reason = "four-phase BIST start handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.busy", "u_mbist.done", "slice_fail"]
reason = "BIST status, synchronized into tck for the TAP and into pclk for STATUS, with the fail bits settled 16 cycles before done rises"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped after the floorplan and chains stitched after global placement, and the RTL ties scan_out low"

# Unread inputs

[[allow]]
what = "unread_input"
names = ["pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]",
  "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]",
  "pstrb[2]", "pstrb[3]"]
reason = "no writable field lies above bit 15 of any register, so the register file takes only pwdata[15:0] and pstrb[1:0] (interface, APB registers)"

# Supply taps
# Three TopMetal2 taps a rail on each of the north and south edges, the only sources of the top's
# drop. The points are the centres of the tap pins that the grid script places on the strap of
# its net nearest 0.17, 0.5 and 0.83 of the die width (reports/supply_taps.rpt), here on a die of
# 1,758.24 x 2,657.34 um; they move with the die.

[power.sources]
VDD = [
  ["TopMetal2", 305.4, 5.0], ["TopMetal2", 905.4, 5.0], ["TopMetal2", 1445.4, 5.0],
  ["TopMetal2", 305.4, 2652.34], ["TopMetal2", 905.4, 2652.34], ["TopMetal2", 1445.4, 2652.34],
]
VSS = [
  ["TopMetal2", 275.4, 5.0], ["TopMetal2", 875.4, 5.0], ["TopMetal2", 1475.4, 5.0],
  ["TopMetal2", 275.4, 2652.34], ["TopMetal2", 875.4, 2652.34], ["TopMetal2", 1475.4, 2652.34],
]
