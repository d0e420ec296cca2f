# Release 1.1: the SRAM enables held idle in scan test, as an ECO on the routed 1.0 levels.
# Release 1.0 is what rtl/, constraints/ and flow/ build (make base). The ECO's RTL, bench and
# constraint changes are patches in eco/, applied to a copy under $(BUILD_ECO)/src, and its layout
# changes are scripts that start from the 1.0 databases.

BUILD_ECO := $(BUILD)/eco
SOURCES_ECO := $(BUILD_ECO)/src
SLICE_ECO := $(BUILD_ECO)/hsw_slice
TOP_ECO := $(BUILD_ECO)/hsw_top
PATCHES_ECO := $(sort $(wildcard eco/*.patch))
COPIED_ECO := rtl tb model constraints
$(shell mkdir -p $(SOURCES_ECO) $(SLICE_ECO)/reports $(SLICE_ECO)/logs $(SLICE_ECO)/views $(TOP_ECO)/reports $(TOP_ECO)/logs)

.PHONY: base base-check base-check-case eco eco-sources eco-synth eco-slice eco-slice-views eco-top eco-picture eco-timing \
  bench-4state-eco

# patched copy of the sources
eco-sources: $(SOURCES_ECO)/applied

$(SOURCES_ECO)/applied.stamp: $(PATCHES_ECO) $(shell git ls-files $(COPIED_ECO) 2>/dev/null) FORCE
	$(call stamp,COPIED_ECO)

$(SOURCES_ECO)/applied: $(SOURCES_ECO)/applied.stamp
	rm -rf $(SOURCES_ECO)/rtl $(SOURCES_ECO)/tb $(SOURCES_ECO)/model $(SOURCES_ECO)/constraints
	cp -r $(COPIED_ECO) $(SOURCES_ECO)/
	for patch in $(PATCHES_ECO); do patch -d $(SOURCES_ECO) -p1 --no-backup-if-mismatch -s < $$patch; done
	cd $(SOURCES_ECO) && find $(COPIED_ECO) -type f | sort | xargs sha256sum > applied

# Release 1.0, both levels, and their checksums against those of the release build
BASE_SUMS = runs/release_1.0.sha256
BASE_FILES = hsw_slice/final.def hsw_slice/final.v hsw_top/final.def hsw_top/final.v
base:
	$(MAKE) --no-print-directory LEVEL=hsw_top final gds
	$(MAKE) --no-print-directory LEVEL=hsw_top $(BUILD)/hsw_top/final.v
	$(MAKE) --no-print-directory base-check

base-check:
	cd $(BUILD) && sha256sum --check --strict $(CURDIR)/$(BASE_SUMS)

# the same comparison on a netlist with one cell renamed, which must fail
base-check-case: $(BUILD)/hsw_slice/final.v
	mkdir -p $(BUILD_ECO)/cases/hsw_slice $(BUILD_ECO)/cases/hsw_top
	sed '0,/ sg13g2_nor2b_1 / s// sg13g2_nor2b_2 /' $(BUILD)/hsw_slice/final.v > $(BUILD_ECO)/cases/hsw_slice/final.v
	cmp -s $(BUILD)/hsw_slice/final.v $(BUILD_ECO)/cases/hsw_slice/final.v && { echo "the case changed nothing"; exit 1; } || true
	for file in $(filter-out hsw_slice/final.v,$(BASE_FILES)); do ln -sf $(CURDIR)/$(BUILD)/$$file $(BUILD_ECO)/cases/$$file; done
	if (cd $(BUILD_ECO)/cases && sha256sum --check --strict $(CURDIR)/$(BASE_SUMS)); then \
	  echo "the checksums passed an edited netlist"; exit 1; fi

# The new RTL, synthesized alone: the netlist that equivalence compares the ECO'd layout with
NETLIST_ECO := $(BUILD_ECO)/synth/hsw_slice/synth.v
eco-synth: $(NETLIST_ECO)

$(NETLIST_ECO): $(SOURCES_ECO)/applied FORCE
	$(MAKE) --no-print-directory LEVEL=hsw_slice BUILD=$(BUILD_ECO)/synth DESIGN_JSON=designs/hsw_slice_eco.json \
	  SDC_FILE=$(SOURCES_ECO)/constraints/hsw_slice/flow.sdc synth



# Release 1.1 from the 1.0 databases: the slice's ECO, its views, then the top on them
eco: base
	$(MAKE) --no-print-directory LEVEL=hsw_slice eco-synth eco-slice
	$(MAKE) --no-print-directory LEVEL=hsw_top eco-top

# every bench run of 1.1 in the four-state simulator
bench-4state-eco: $(SOURCES_ECO)/applied
	$(MAKE) --no-print-directory bench-4state SIM_DIR=$(BUILD_ECO)/bench_4state SIM_DESIGN=designs/hsw_top_eco.json

include eco/eco_$(LEVEL).mk
include eco/own_checks.mk
include eco/handoff.mk
