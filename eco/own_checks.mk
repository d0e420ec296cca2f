# The project's own checks on release 1.4

# Every check that reads a layout result reads the 1.4 build, the checks that take a design file
# read the patched sources, and every work folder lies under CHECKS_ECO. The settings go to the
# checks' sub-makes on their command line, and make passes them on to every make below, where the
# layout stages' stamps would take in any that matched their settings. None of these names may
# therefore match a stage's patterns (ECO_%, SCAN_%, SC_%, SRAM%, ...), and no name defined in this
# file may either.
CHECKS_ECO := $(BUILD_ECO)/checks
LIMITS_SLICE_ECO := $(shell sed -n 's/^include *= *"\(.*\)"/\1/p' signoff/hsw_slice_eco.toml)
LIMITS_TOP_ECO := $(shell sed -n 's/^include *= *"\(.*\)"/\1/p' signoff/hsw_top_eco.toml)

# RTL and bench
OVERRIDES_BENCH_ECO = COV=$(CHECKS_ECO)/coverage COV_DESIGN=designs/hsw_top_eco.json COV_ROOT=$(SOURCES_ECO) \
  BENCH=$(CHECKS_ECO)/bench BENCH_DESIGN=designs/hsw_top_eco.json BENCH_SRAM=$(CHECKS_ECO)/bench_sram_idle \
  BENCH_SRAM_ROOT=$(SOURCES_ECO) LOAD_DUTY=$(CHECKS_ECO)/load_duty LOAD_DUTY_DESIGN=designs/hsw_top_eco.json \
  GATING=$(CHECKS_ECO)/gating GATING_ROOT=$(SOURCES_ECO) GATING_RETEST=$(CHECKS_ECO)/gating_bist_retest \
  GATING_RETEST_ROOT=$(SOURCES_ECO) SURVIVORS=$(CHECKS_ECO)/survivors SURVIVORS_ROOT=$(SOURCES_ECO)

# gate level, the top's chains as 1.3 stitched them
OVERRIDES_GATE_ECO = GATE=$(CHECKS_ECO)/gate GATE_TOP_NETLIST=$(TOP_ECO)/final.v GATE_SLICE_NETLIST=$(SLICE_ECO)/final.v \
  GATE_TOP_CHAINS=$(BUILD)/hsw_top/reports/scan_chains.txt GATE_SLICE_CHAINS=$(SLICE_ECO)/reports/scan_chains.txt \
  GATE_BENCH=$(SOURCES_ECO)/tb/gate/hsw_gate_tb.sv \
  GATE_TIMED=$(CHECKS_ECO)/gate_timed GATE_TIMED_TOP_SPEF=$(TOP_ECO)/final.spef GATE_TIMED_SLICE_SPEF=$(SLICE_ECO)/final.spef \
  GATE_TIMED_SLICE_VIEWS=$(SLICE_ECO)/views GATE_TIMED_TOP_CLOCKS=$(SOURCES_ECO)/constraints/hsw_top/clocks.tcl

# timing, period and clock gates
OVERRIDES_TIMING_ECO = STA_DIR=$(CHECKS_ECO)/sta STA_CONSTRAINT_DIR=$(SOURCES_ECO)/constraints/hsw_top \
  STA_TOP_NETLIST=$(TOP_ECO)/final.v STA_TOP_SPEF=$(TOP_ECO)/final.spef \
  STA_SLICE_NETLIST=$(SLICE_ECO)/final.v STA_SLICE_SPEF=$(SLICE_ECO)/final.spef \
  PERIOD=$(CHECKS_ECO)/period PERIOD_TREE=$(SOURCES_ECO)/ PERIOD_SIGNOFF=signoff/hsw_slice_eco.toml \
  'PERIOD_DESIGNS=designs/hsw_top_eco.json designs/hsw_slice_eco.json' PERIOD_NETLIST_hsw_slice=$(NETLIST_ECO) \
  CLOCK_GATES=$(CHECKS_ECO)/clock_gates CLOCK_GATES_FROM=$(BUILD_ECO) CLOCK_GATES_CONSTRAINTS=$(SOURCES_ECO)/constraints

# physical checks, abstract and antennas
OVERRIDES_LAYOUT_ECO = PHYS=$(CHECKS_ECO)/physical PHYS_SLICE=$(SLICE_ECO) PHYS_TOP=$(TOP_ECO) \
  PHYS_CONSTRAINTS=$(SOURCES_ECO)/constraints PHYS_SLICE_LIMITS=$(LIMITS_SLICE_ECO) PHYS_TOP_LIMITS=$(LIMITS_TOP_ECO) \
  PHYS_GATE_README=$(CHECKS_ECO)/gate/ACTIVITY_README.txt \
  ABSTRACT=$(CHECKS_ECO)/abstract ABSTRACT_SLICE_DEF=$(SLICE_ECO)/final.def ABSTRACT_TOP_DEF=$(TOP_ECO)/final.def \
  STRICT_ANTENNA_DIR=$(CHECKS_ECO)/antenna STRICT_ANTENNA_GDS=$(TOP_ECO)/final.gds \
  STRICT_ANTENNA_SLICE_GDS=$(SLICE_ECO)/final.gds STRICT_ANTENNA_SLICE_LEF=$(SLICE_ECO)/views/hsw_slice.lef \
  POWER_SPLIT=$(CHECKS_ECO)/power_split

OVERRIDES_ECO = $(OVERRIDES_BENCH_ECO) $(OVERRIDES_GATE_ECO) $(OVERRIDES_TIMING_ECO) $(OVERRIDES_LAYOUT_ECO)

# The list of make own-checks, with sign-off's power runs of the 1.4 levels in place of 1.3's
OWN_CHECKS_ECO = $(subst $(POWER_RUNS)/hsw_top,$(POWER_RUNS)/hsw_top_eco,$(subst \
  $(POWER_RUNS)/hsw_slice,$(POWER_RUNS)/hsw_slice_eco,$(OWN_CHECKS)))

.PHONY: own-checks-eco

own-checks-eco:
	$(MAKE) --no-print-directory eco
	@failed=""; for check in base-check-case "eco-equiv-case LEVEL=hsw_slice" $(OWN_CHECKS_ECO); do \
	  $(MAKE) --no-print-directory -j2 $$check $(OVERRIDES_ECO) || failed="$$failed $${check%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of release 1.4 failed:$$failed"; exit 1; fi; \
	echo "own checks of release 1.4 passed"
