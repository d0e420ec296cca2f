# Release 1.4 as an ECO on the signed-off 1.3 layout. Release 1.3 is what rtl/, constraints/ and
# flow/ build (make base). The RTL, bench and model changes of 1.4 are patches in eco/, applied to
# a copy under $(SOURCES_ECO), and its layout change is a script on the routed 1.3 slice.

# None of the names in eco/ may match a layout stage's setting patterns (ECO_%, SCAN_%, VIEW_%,
# SC_%, SRAM%, ...), since every stamp of 1.3 would take them in and its stages would run again.
BUILD_ECO := $(BUILD)/eco
SOURCES_ECO := $(BUILD_ECO)/src
SLICE_ECO := $(BUILD_ECO)/hsw_slice
TOP_ECO := $(BUILD_ECO)/hsw_top
PATCHES_ECO := $(sort $(wildcard eco/*.patch))
COPIED_ECO := rtl tb model constraints
# The change script runs in the flow's own change stage (flow/eco_change.tcl). Its name goes to the
# stage in ECO_CHANGE_SCRIPT on the command line of that one run, since 1.3's stamps take in every
# ECO_CHANGE_% setting of this make.
CHANGE_SCRIPT_ECO ?= eco/lock_clean.tcl
$(shell mkdir -p $(SOURCES_ECO) $(SLICE_ECO)/reports $(SLICE_ECO)/logs $(SLICE_ECO)/views $(TOP_ECO)/reports $(TOP_ECO)/logs)

.PHONY: base base-check base-check-case base-sums eco eco-sources eco-synth eco-slice eco-slice-views eco-top \
  bench-4state-eco

# Patched copy of the sources
eco-sources: $(SOURCES_ECO)/applied

$(SOURCES_ECO)/applied.stamp: $(PATCHES_ECO) $(shell git ls-files $(COPIED_ECO) 2>/dev/null) FORCE
	$(call stamp,COPIED_ECO PATCHES_ECO)

$(SOURCES_ECO)/applied: $(SOURCES_ECO)/applied.stamp
	rm -rf $(addprefix $(SOURCES_ECO)/,$(COPIED_ECO)) $@
	cp -r $(COPIED_ECO) $(SOURCES_ECO)/
	for patch in $(PATCHES_ECO); do \
	  echo "applying $$patch"; patch -d $(SOURCES_ECO) -p1 --forward --no-backup-if-mismatch -s < $$patch; done
	cd $(SOURCES_ECO) && find $(COPIED_ECO) -type f | sort | xargs sha256sum > applied.new
	mv $(SOURCES_ECO)/applied.new $@

# Release 1.3, both levels, and their checksums against those of the release build
BASE_SUMS = runs/release_1.3.sha256
BASE_FILES = hsw_slice/final.def hsw_slice/final.v hsw_top/final.def hsw_top/final.v
base:
	$(MAKE) --no-print-directory LEVEL=hsw_top final gds
	$(MAKE) --no-print-directory base-check

base-check:
	cd $(BUILD) && sha256sum --check --strict $(CURDIR)/$(BASE_SUMS)

# The checksum file, written once from the release build
base-sums:
	{ echo "# Release 1.3 (commit 9299482), final DEF and netlists of both levels; written by make base-sums"; \
	  cd $(BUILD) && sha256sum $(BASE_FILES); } > $(BASE_SUMS)
	cat $(BASE_SUMS)

# The same comparison on a copy of the slice netlist with one cell resized, which must fail
BASE_CASE := $(BUILD_ECO)/cases/base
base-check-case:
	test -s $(BUILD)/hsw_slice/final.v
	rm -rf $(BASE_CASE)
	mkdir -p $(BASE_CASE)/hsw_slice $(BASE_CASE)/hsw_top
	sed '0,/ sg13g2_nor2b_1 /s// sg13g2_nor2b_2 /' $(BUILD)/hsw_slice/final.v > $(BASE_CASE)/hsw_slice/final.v
	! cmp -s $(BUILD)/hsw_slice/final.v $(BASE_CASE)/hsw_slice/final.v
	for file in $(filter-out hsw_slice/final.v,$(BASE_FILES)); do ln -s $(abspath $(BUILD))/$$file $(BASE_CASE)/$$file; done
	if (cd $(BASE_CASE) && sha256sum --check --strict $(CURDIR)/$(BASE_SUMS)) > $(BASE_CASE)/check.log 2>&1; then \
	  cat $(BASE_CASE)/check.log; echo "the checksums passed a netlist with one cell resized"; exit 1; fi
	grep -x "hsw_slice/final.v: FAILED" $(BASE_CASE)/check.log
	test "$$(grep -c ': OK$$' $(BASE_CASE)/check.log)" = 3

# The new RTL synthesized alone: the netlist that equivalence compares the ECO'd layout with
NETLIST_ECO := $(BUILD_ECO)/synth/hsw_slice/synth.v
eco-synth: $(NETLIST_ECO)

$(NETLIST_ECO): $(SOURCES_ECO)/applied FORCE
	$(MAKE) --no-print-directory LEVEL=hsw_slice BUILD=$(BUILD_ECO)/synth DESIGN_JSON=designs/hsw_slice_eco.json \
	  SDC_FILE=$(SOURCES_ECO)/constraints/hsw_slice/flow.sdc synth

# Release 1.4 from the 1.3 databases: the slice's ECO and its views, then the top on them
eco: base
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory LEVEL=hsw_slice eco-synth eco-slice eco-equiv
	$(MAKE) --no-print-directory LEVEL=hsw_top eco-top

# every bench run of 1.4 in the four-state simulator
bench-4state-eco: $(SOURCES_ECO)/applied
	$(MAKE) --no-print-directory bench-4state SIM_DIR=$(BUILD_ECO)/bench_4state SIM_DESIGN=designs/hsw_top_eco.json

include eco/equiv.mk
include eco/eco_$(LEVEL).mk
include eco/own_checks.mk
include eco/handoff.mk
