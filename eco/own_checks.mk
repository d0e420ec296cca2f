# The project's own checks on release 1.1

# Every input of the checks points at the ECO'd levels and the patched sources, and every work
# folder lies under CHECKS_ECO. The settings go to the checks' sub-makes on their command line, and
# make passes them on to every make below, where the layout stages' stamps would take in any that
# matched their settings. None of these names may therefore match a stage's patterns (ECO_%,
# SCAN_%, SC_%, SRAM%, ...), and no name defined in this file may either.
CHECKS_ECO := $(BUILD_ECO)/checks
LIMITS_SLICE_ECO := $(shell sed -n 's/^include *= *"\(.*\)"/\1/p' signoff/hsw_slice_eco.toml)
LIMITS_TOP_ECO := $(shell sed -n 's/^include *= *"\(.*\)"/\1/p' signoff/hsw_top_eco.toml)

OVERRIDES_COVERAGE_ECO = COV=$(CHECKS_ECO)/coverage COV_DESIGN=designs/hsw_top_eco.json COV_ROOT=$(SOURCES_ECO)
OVERRIDES_BENCH_ECO = BENCH=$(CHECKS_ECO)/bench BENCH_DESIGN=designs/hsw_top_eco.json
OVERRIDES_STA_ECO = STA_DIR=$(CHECKS_ECO)/sta STA_CONSTRAINT_DIR=$(SOURCES_ECO)/constraints/hsw_top \
  STA_TOP_NETLIST=$(TOP_ECO)/final.v STA_TOP_SPEF=$(TOP_ECO)/final.spef \
  STA_SLICE_NETLIST=$(SLICE_ECO)/final.v STA_SLICE_SPEF=$(SLICE_ECO)/final.spef
OVERRIDES_PHYSICAL_ECO = PHYS=$(CHECKS_ECO)/physical PHYS_SLICE=$(SLICE_ECO) PHYS_TOP=$(TOP_ECO) \
  PHYS_CONSTRAINTS=$(SOURCES_ECO)/constraints PHYS_SLICE_LIMITS=$(LIMITS_SLICE_ECO) PHYS_TOP_LIMITS=$(LIMITS_TOP_ECO) \
  PHYS_GATE_README=$(CHECKS_ECO)/gate/ACTIVITY_README.txt \
  PHYS_SLICE_POWER=$(POWER_RUNS)/hsw_slice_eco/power/instances.tsv \
  PHYS_TOP_POWER=$(POWER_RUNS)/hsw_top_eco/power/instances.tsv
OVERRIDES_ANTENNA_ECO = STRICT_ANTENNA_DIR=$(CHECKS_ECO)/antenna STRICT_ANTENNA_GDS=$(TOP_ECO)/final.gds \
  STRICT_ANTENNA_SLICE_GDS=$(SLICE_ECO)/final.gds STRICT_ANTENNA_SLICE_LEF=$(SLICE_ECO)/views/hsw_slice.lef

# Gate-level checks, with the at-speed capture run and the SRAM enable check of release 1.1
OVERRIDES_GATE_ECO = GATE=$(CHECKS_ECO)/gate GATE_TOP_NETLIST=$(TOP_ECO)/final.v GATE_SLICE_NETLIST=$(SLICE_ECO)/final.v \
  GATE_TOP_CHAINS=$(BUILD)/hsw_top/reports/scan_chains.txt GATE_SLICE_CHAINS=$(SLICE_ECO)/reports/scan_chains.txt \
  GATE_BENCH=$(SOURCES_ECO)/tb/gate/hsw_gate_tb.sv \
  GATE_RUNS="shift capture bist reset atspeed" GATE_BAD="inputs shift capture bist reset atspeed sram-idle" \
  GATE_TIMED=$(CHECKS_ECO)/gate_timed GATE_TIMED_TOP_SPEF=$(TOP_ECO)/final.spef GATE_TIMED_SLICE_SPEF=$(SLICE_ECO)/final.spef \
  GATE_TIMED_SLICE_VIEWS=$(SLICE_ECO)/views GATE_TIMED_TOP_CLOCKS=$(SOURCES_ECO)/constraints/hsw_top/clocks.tcl \
  GATE_TIMED_RUNS="shift bist reset atspeed" GATE_TIMED_BAD="shift bist reset inputs atspeed"

OVERRIDES_ECO = $(OVERRIDES_COVERAGE_ECO) $(OVERRIDES_BENCH_ECO) $(OVERRIDES_GATE_ECO) $(OVERRIDES_STA_ECO) \
  $(OVERRIDES_PHYSICAL_ECO) $(OVERRIDES_ANTENNA_ECO)

# the list of own-checks, in its order
OWN_CHECKS_ECO = base-check-case coverage bench-test-mode-case bench-sram-idle check-gate check-gate-timed check-sta \
  gate-activity check-physical "check-antenna check-antenna-case"

.PHONY: own-checks-eco

own-checks-eco:
	$(MAKE) --no-print-directory eco
	@failed=""; for check in $(OWN_CHECKS_ECO); do \
	  $(MAKE) --no-print-directory -j2 $$check $(OVERRIDES_ECO) || failed="$$failed $${check%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of release 1.1 failed:$$failed"; exit 1; fi; \
	echo "own checks of release 1.1 passed"
