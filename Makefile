# Starogard-HSW layout flow. One level at a time: make place LEVEL=hsw_slice, then LEVEL=hsw_top.
# The tools behind synthesis, layout and equivalence are named in tools/tools.mk.

LEVEL ?= hsw_slice
BUILD ?= build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# a setting of the other level's file, for figures that both levels share
setting_of = $(shell sed -n 's/^export $(2) *= *//p' flow/$(1).mk)

include tools/tools.mk
include $(sort $(wildcard tools/check_*.mk))
include flow/ihp-sg13g2.mk
include flow/$(LEVEL).mk

B := $(BUILD)/$(LEVEL)
STAGE_SCRIPT = flow/$(STAGE).tcl
SLICE := $(BUILD)/hsw_slice
OPENROAD ?= openroad
PYTHON ?= python3

export THREADS
export REPORTS = $(B)/reports
export SYNTH_SOURCES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export LEF_FILES = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
export LIB_SLOW = $(SC_LIB_SLOW) $(MACRO_LIBS_SLOW)
export LIBERTY = $(LIB_SLOW)
export LIB_FAST = $(SC_LIB_FAST) $(MACRO_LIBS_FAST)
# Speed grade. The constraints of both levels source this file, and the benches take the same
# period from here.
SPEED_GRADE := constraints/speed_grade.tcl
CORE_PERIOD := $(shell sed -n 's/^set core_period  *\([0-9.]*[0-9]\) *$$/\1/p' $(SPEED_GRADE))
ifneq ($(words $(CORE_PERIOD)),1)
$(error $(SPEED_GRADE) must set core_period once, to a number)
endif

SDC_INPUTS := $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl) $(SPEED_GRADE)
$(shell mkdir -p $(B)/logs $(REPORTS))

# The top reads the routed slice's views, which the slice's own flow keeps up to date.
ifneq ($(SLICE_VIEW_FILES),)
$(SLICE_VIEW_FILES) &: FORCE
	$(MAKE) --no-print-directory LEVEL=hsw_slice BUILD=$(BUILD) MAKEOVERRIDES= views

$(SLICE)/final.gds: FORCE
	$(MAKE) --no-print-directory LEVEL=hsw_slice BUILD=$(BUILD) MAKEOVERRIDES= gds
endif

.PHONY: all synth floorplan scan_swap pdn place_global scan_stitch place views picture \
  cts route_global route eco_change eco_shift eco finish final gds fill routed-picture \
  equiv check-floorplan check-floorplan-case check-stage-case check-sdc-case eco-change-case eco-change-moved-case \
  ci-flow own-checks signoff ci bench-4state run-pictures script clean FORCE

all: place

# Stage stamps. A stamp changes only when the content of the stage's inputs or the values of its
# settings change, so a stage runs again for new content and not for a newer date. Settings that
# come from the environment are left out: the top's make exports its own to the slice's. The lines
# lose the spaces that the left-out settings leave, so that the file reads the same from either level.
define newline


endef
define stamp
	$(file >$@.settings,$(foreach v,$(sort $(filter $(1),$(.VARIABLES))),$(if $(filter environment%,$(origin $(v))),,$(v)=$($(v))$(newline))))
	@sed -i 's/^ *//' $@.settings
	@sha256sum $(filter-out FORCE,$^) $@.settings | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef
KIT_SETTINGS = KIT_% TECH_LEF SC_% SRAM% SITE POWER_NET GROUND_NET TRACKS DESIGN SDC_FILE LEF_FILES LIBERTY \
  DONT_USE_CELLS WIRE_%

# synthesis
synth: $(B)/synth.v

$(B)/synth.stamp: $(SYNTH_SOURCES) $(SDC_INPUTS) tools/synth.tcl $(SYNTH_LIBERTY) $(MACRO_LEFS) FORCE
	$(call stamp,SYNTH_% DONT_USE_CELLS MACRO_LEFS $(KIT_SETTINGS))

$(B)/synth.v: $(B)/synth.stamp
	rm -rf $(B)/synth_stages
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(B)/synth_stages $(SYNTH_RUN) 2>&1 | tee $(B)/logs/synth.log

# layout stages, each from the database of the stage before
# $(1) stage and its script, $(2) its input, $(3) its database, $(4) patterns of its settings,
# $(5) further inputs
define layout_stage
$(1): $(B)/$(3).odb

$(B)/$(3).stamp: flow/$(1).tcl flow/open.tcl tools/pnr_stage.tcl $(2) $(SDC_INPUTS) $(5) FORCE
	$$(call stamp,$(4) $(KIT_SETTINGS))

$(B)/$(3).odb: STAGE = $(1)
$(B)/$(3).odb: RUN = $(1)
$(B)/$(3).odb: STAGE_SCRIPT = flow/$(1).tcl
$(B)/$(3).odb: $(B)/$(3).stamp
	STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ $$(PNR_RUN) 2>&1 | tee $(B)/logs/$(1).log
endef

$(eval $(call layout_stage,floorplan,$(B)/synth.v,floorplan,FLOOR_% SCAN_%,flow/tracks.tcl flow/floorplan_$(LEVEL).tcl flow/pin_places.tcl $(FLOOR_PIN_PLACES) $(SLICE_VIEW_FILES)))
$(eval $(call layout_stage,scan_swap,$(B)/floorplan.odb,scan_swap,SCAN_%))
$(eval $(call layout_stage,pdn,$(B)/scan_swap.odb,pdn,PDN_% SUPPLY_% FLOOR_CHANNEL FLOOR_CHANNEL_KEEP,flow/pdn_$(LEVEL).tcl))
$(eval $(call layout_stage,place_global,$(B)/pdn.odb,place_global,PLACE_% ROUTE_% FLOOR_ROUTING_LAYERS))
$(eval $(call layout_stage,scan_stitch,$(B)/place_global.odb,scan_stitch,SCAN_%))
$(eval $(call layout_stage,place,$(B)/scan_stitch.odb,placed,PLACE_% ROUTE_% FLOOR_ROUTING_LAYERS,flow/checks.tcl))

# Stages behind placement, timed at the slow and the fast corner in one session
CORNER_STAGE_SETTINGS = LIB_FAST ROUTE_% FLOOR_ROUTING_LAYERS HOLD_% DELAY_CELLS CLOCK_PORT MAX_FANOUT BUFFERED_PORTS TIMING_% \
  EXTRACTION_RULES
CORNER_STAGE_FILES = flow/open_corners.tcl flow/stage_reports.tcl flow/checks.tcl
$(eval $(call layout_stage,cts,$(B)/placed.odb,cts,CTS_% PORT_BUFFER PORT_DIODE HOLD_ROOM_% $(CORNER_STAGE_SETTINGS),$(CORNER_STAGE_FILES) flow/clock_checks.tcl))
$(eval $(call layout_stage,route_global,$(B)/cts.odb,route_global,GROUTE_% ANTENNA_% $(CORNER_STAGE_SETTINGS),$(CORNER_STAGE_FILES)))
$(eval $(call layout_stage,route,$(B)/route_global.odb,routed,DROUTE_% ANTENNA_% $(CORNER_STAGE_SETTINGS),$(CORNER_STAGE_FILES)))
$(eval $(call layout_stage,eco_change,$(B)/routed.odb,eco_change,ECO_CHANGE_% DROUTE_% ROUTE_VIOLATIONS_CARRIED \
  $(CORNER_STAGE_SETTINGS),$(CORNER_STAGE_FILES) flow/clock_checks.tcl $(ECO_CHANGE_SCRIPT)))
$(eval $(call layout_stage,eco_shift,$(B)/eco_change.odb,eco_shift,ECO_% DROUTE_% $(CORNER_STAGE_SETTINGS),$(CORNER_STAGE_FILES) $(ECO_SHIFT_SDC)))
$(eval $(call layout_stage,eco,$(B)/eco_shift.odb,eco,ECO_% DROUTE_% ANTENNA_% $(CORNER_STAGE_SETTINGS),$(CORNER_STAGE_FILES)))
$(eval $(call layout_stage,finish,$(B)/eco.odb,final,FINISH_% ANTENNA_% $(CORNER_STAGE_SETTINGS),$(CORNER_STAGE_FILES) flow/clock_checks.tcl))

# The routed level in DEF and in GDS, merged by KLayout with the kit's cell and SRAM layouts
final: $(B)/final.def $(B)/final.gds
gds: $(B)/final.gds

$(B)/final.def $(B)/final_hold_cells.txt: $(B)/final.odb
	test -s $@

GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(B)/final.gds: $(B)/final.def flow/gds.py $(GDS_FILES)
	$(GDS_PYTHON) flow/gds.py --def $< --top $(DESIGN) --tech $(KIT_PLATFORM)/sg13g2.lyt \
	  --map $(KIT_PLATFORM)/sg13g2.map --lef $(LEF_FILES) --gds $(GDS_FILES) --out $@ \
	  2>&1 | tee $(B)/logs/gds.log

# Density fill, kept apart from final.gds for now: the slice's TopMetal1 fill would lie under the
# top's signal wires, which the slice's abstract does not keep off TopMetal1.
fill: $(B)/filled.gds

# the kit's rule values, as its deck reads them: defaults, then the process's own
FILL_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json \
  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
$(B)/fill.stamp: flow/fill.py $(B)/final.gds $(FILL_RULES) $(KIT_PLATFORM)/sg13g2.lyp FORCE
	$(call stamp,FILL_% $(KIT_SETTINGS))

$(B)/filled.gds: $(B)/fill.stamp
	$(GDS_PYTHON) flow/fill.py --gds $(B)/final.gds --top $(DESIGN) --out $@ \
	  --layers $(KIT_PLATFORM)/sg13g2.lyp --rules $(FILL_RULES) --macros $(FILL_MACROS) \
	  --macro-margin $(FILL_MACRO_MARGIN) $(foreach layer,$(FILL_LAYERS),--fill $(layer) $(FILL_$(layer))) \
	  2>&1 | tee $(B)/logs/fill.log

# Timing views and abstract of the routed level, each corner in a session of its own and from
# constraints without the driving cells, which the timing model would count into every arc. The
# copies keep the folders of constraints/, so that they find the speed grade one folder up.
VIEWS := $(B)/views
VIEW_SDC := $(VIEWS)/sdc/$(notdir $(patsubst %/,%,$(dir $(SDC_FILE))))/$(notdir $(SDC_FILE))
views: $(VIEWS)/$(DESIGN).lef $(foreach corner,slow typ fast,$(VIEWS)/$(DESIGN)_$(corner).lib)

$(VIEW_SDC): $(SDC_INPUTS)
	@mkdir -p $(@D)
	for file in $(filter-out $(SPEED_GRADE),$^); do sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	cp $(SPEED_GRADE) $(VIEWS)/sdc/

# $(1) corner, $(2) its libraries, $(3) the abstract written in the same session
define view_corner
$(VIEWS)/$(1).stamp: flow/views.tcl flow/open.tcl tools/pnr_stage.tcl $(B)/final.odb $(VIEW_SDC) $(2) FORCE
	$$(call stamp,VIEW_% $(KIT_SETTINGS))

$(VIEWS)/$(DESIGN)_$(1).lib $(3) &: STAGE = views
$(VIEWS)/$(DESIGN)_$(1).lib $(3) &: RUN = views_$(1)
$(VIEWS)/$(DESIGN)_$(1).lib $(3) &: STAGE_SCRIPT = flow/views.tcl
$(VIEWS)/$(DESIGN)_$(1).lib $(3) &: $(VIEWS)/$(1).stamp
	STAGE_INPUT=$(B)/final.odb VIEW_SPEF=$(B)/final.spef SDC_FILE=$(VIEW_SDC) LIBERTY="$(2)" \
	VIEW_CORNER=$(1) VIEW_LIB=$(VIEWS)/$(DESIGN)_$(1).lib VIEW_LEF=$(3) \
	$$(PNR_RUN) 2>&1 | tee $(B)/logs/views_$(1).log
endef
$(eval $(call view_corner,slow,$(SC_LIB_SLOW) $(MACRO_LIBS_SLOW),$(VIEWS)/$(DESIGN).lef))
$(eval $(call view_corner,typ,$(SC_LIB_TYP) $(MACRO_LIBS_TYP),))
$(eval $(call view_corner,fast,$(SC_LIB_FAST) $(MACRO_LIBS_FAST),))

# Equivalence of the placed netlist, scan stitched, with the RTL. The checker refuses paths
# through links and inputs in its working folder, so it runs in the real folder with its
# inputs one folder below.
EQ := $(B)/equiv
EQ_BUDGET ?= 1800
equiv: $(EQ)/passed

$(EQ)/in/reference.v: $(SYNTH_SOURCES)
	@mkdir -p $(@D)
	$(SYNTH_REF) --top $(DESIGN) $(foreach lib,$(SYNTH_LIBERTY),--lib $(lib)) \
	  $(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) --remove-port scan_out -o $@ $(SYNTH_SOURCES)

$(EQ)/in/netlist.v: private STAGE = eq_netlist
$(EQ)/in/netlist.v: private RUN = eq_netlist
$(EQ)/in/netlist.v: $(B)/placed.odb flow/eq_netlist.tcl tools/pnr_stage.tcl
	@mkdir -p $(@D)
	STAGE_INPUT=$(B)/placed.odb STAGE_OUTPUT=$@ $(PNR_RUN) 2>&1 | tee $(B)/logs/eq_netlist.log

$(EQ)/job.yaml: tools/equiv.yaml.in $(B)/synth.v Makefile flow/$(LEVEL).mk
	@mkdir -p $(EQ)/in $(EQ)/out
	rm -rf $(EQ)/in/stages && cp -r $(B)/synth_stages $(EQ)/in/stages
	sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIBERTY),'$(lib)',)|" \
	  -e "s|@CLOCKS@|$(foreach clock,$(EQ_CLOCKS),'$(clock)',)|" -e 's|,]|]|' \
	  -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET)|' $< > $@

$(EQ)/passed: $(EQ)/job.yaml $(EQ)/in/reference.v $(EQ)/in/netlist.v
	rm -f $@
	cd $$(realpath $(EQ)) && $(EQUIV_RUN) job.yaml
	touch $@

# Floorplan and scan targets on the placed level, and once on a case that must fail
check-floorplan: private STAGE = check_floorplan
check-floorplan: private RUN = check_floorplan
check-floorplan: $(B)/placed.odb flow/check_floorplan.tcl
	CHECK_DEF=$(B)/placed.def $(PNR_RUN) 2>&1 | tee $(B)/logs/check_floorplan.log
	$(MAKE) --no-print-directory check-floorplan-case check-stage-case check-sdc-case

check-floorplan-case: private STAGE = check_floorplan
check-floorplan-case: private RUN = check_case
check-floorplan-case: $(B)/cases/misplaced_macro_and_pin.def flow/check_floorplan.tcl
	if CHECK_DEF=$< $(PNR_RUN) > $(B)/logs/check_case.log 2>&1; then \
	  echo "check-floorplan passed a misplaced macro and pin"; exit 1; fi
	grep -q "MISS: macro .* in MX, not R0" $(B)/logs/check_case.log
	grep -q "MISS: pin dm_data.0. on the south edge, not west" $(B)/logs/check_case.log
	grep "^MISS" $(B)/logs/check_case.log

$(B)/cases/misplaced_macro_and_pin.def: private STAGE = case_edit
$(B)/cases/misplaced_macro_and_pin.def: private RUN = case_edit
$(B)/cases/misplaced_macro_and_pin.def: private STAGE_SCRIPT = tests/cases/misplaced_macro_and_pin.tcl
$(B)/cases/misplaced_macro_and_pin.def: $(B)/placed.odb tests/cases/misplaced_macro_and_pin.tcl
	@mkdir -p $(@D)
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(PNR_RUN) > $(B)/logs/case_edit.log 2>&1

# The placement stage's own checks, once on a broken copy of the placed level. The layout tool
# ends such a run as not checked, since its script met errors, so the log decides.
check-stage-case: private STAGE = check_stage
check-stage-case: private RUN = check_stage_case
check-stage-case: private STAGE_SCRIPT = tests/cases/illegal_macro_and_open_supply.tcl
check-stage-case: $(B)/placed.odb flow/checks.tcl tests/cases/illegal_macro_and_open_supply.tcl
	STAGE_INPUT=$< $(PNR_RUN) > $(B)/logs/check_stage_case.log 2>&1 || true
	grep -q "^ALL FAULTS STOPPED THE CHECKS" $(B)/logs/check_stage_case.log
	grep -q "CAUGHT: macro .* is off the manufacturing grid" $(B)/logs/check_stage_case.log
	grep -q "CAUGHT: 1 supply pins are not connected" $(B)/logs/check_stage_case.log
	grep -q "unconstrained endpoint" $(B)/logs/check_stage_case.log
	grep "^CAUGHT" $(B)/logs/check_stage_case.log

# A layout stage, once on constraints that name a port that does not exist
check-sdc-case: private STAGE = floorplan
check-sdc-case: private RUN = check_sdc_case
check-sdc-case: private STAGE_SCRIPT = flow/floorplan.tcl
check-sdc-case: $(B)/synth.v tests/cases/unmatched_name.sdc
	@mkdir -p $(B)/cases
	if SDC_FILE=tests/cases/unmatched_name.sdc STAGE_INPUT=$< STAGE_OUTPUT=$(B)/cases/unmatched_name.odb \
	    $(PNR_RUN) > $(B)/logs/check_sdc_case.log 2>&1; then \
	  echo "a stage passed constraints that name a missing port"; exit 1; fi
	grep "no_such_port" $(B)/logs/check_sdc_case.log

# The ECO stage on a copy of a routed slice, in a folder of its own: once with the example change,
# a buffer in front of one SRAM enable pin, and once with a change that unlocks and moves a cell, which
# it must refuse. The routed slice is not made here: make eco-change-case ECO_CASE_INPUT=...odb
ECO_CASE := $(BUILD)/cases/eco_change
ECO_CASE_INPUT ?= $(SLICE)/routed.odb
ECO_CASE_GOOD := tests/cases/eco_change_buffer.tcl
ECO_CASE_BAD := tests/cases/eco_change_moves_cell.tcl

eco-change-case: private B := $(ECO_CASE)
eco-change-case: private STAGE = eco_change
eco-change-case: private RUN = eco_change
eco-change-case: private STAGE_SCRIPT = flow/eco_change.tcl
eco-change-case: flow/eco_change.tcl $(ECO_CASE_GOOD)
	test "$(LEVEL)" = hsw_slice || { echo "the case changes an SRAM pin of hsw_slice"; exit 1; }
	test -s $(ECO_CASE_INPUT) || { echo "no routed database $(ECO_CASE_INPUT)"; exit 1; }
	rm -rf $(ECO_CASE)
	mkdir -p $(ECO_CASE)/logs $(ECO_CASE)/reports
	cp $(ECO_CASE_INPUT) $(ECO_CASE)/routed.odb
	ECO_CHANGE_SCRIPT=$(ECO_CASE_GOOD) REPORTS=$(ECO_CASE)/reports STAGE_INPUT=$(ECO_CASE)/routed.odb \
	  STAGE_OUTPUT=$(ECO_CASE)/eco_change.odb $(PNR_RUN) > $(ECO_CASE)/logs/eco_change.log 2>&1 \
	  || { tail -n 30 $(ECO_CASE)/logs/eco_change.log; exit 1; }
	grep "^ECO CHANGE" $(ECO_CASE)/logs/eco_change.log
	grep -q "^cells added: 1$$" $(ECO_CASE)/reports/eco_change.rpt
	grep -q "^  eco_case_buffer  *sg13g2_buf_1 " $(ECO_CASE)/reports/eco_change.rpt
	grep -q "^nets touched: 2$$" $(ECO_CASE)/reports/eco_change.rpt
	cat $(ECO_CASE)/reports/eco_change.rpt
	$(MAKE) --no-print-directory eco-change-moved-case

eco-change-moved-case: private B := $(ECO_CASE)
eco-change-moved-case: private STAGE = eco_change
eco-change-moved-case: private RUN = eco_change_moved
eco-change-moved-case: private STAGE_SCRIPT = flow/eco_change.tcl
eco-change-moved-case: flow/eco_change.tcl $(ECO_CASE_BAD)
	test -s $(ECO_CASE)/routed.odb
	rm -rf $(ECO_CASE)/moved
	mkdir -p $(ECO_CASE)/moved/reports
	if ECO_CHANGE_SCRIPT=$(ECO_CASE_BAD) REPORTS=$(ECO_CASE)/moved/reports STAGE_INPUT=$(ECO_CASE)/routed.odb \
	    STAGE_OUTPUT=$(ECO_CASE)/moved/eco_change.odb $(PNR_RUN) > $(ECO_CASE)/logs/eco_change_moved.log 2>&1; then \
	  echo "the ECO stage passed a change that moves a cell"; exit 1; fi
	grep "ECO CHANGE FAULT: 1 cells of the routed layout moved or went" $(ECO_CASE)/logs/eco_change_moved.log

# Every bench run once more in the four-state simulator, with the kit's models of the SRAM and
# of the cells that the RTL instantiates.
SIM_DIR ?= $(BUILD)/bench_4state
SIM_DESIGN ?= design.json
KIT_MODELS = $(SRAM_MODEL_FILES) $(SC_MODEL_FILES)
BENCH_RUNS := $(shell $(PYTHON) -c 'import json, sys; [print(" ".join(p.split()).replace(" ", "@")) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(SIM_DESIGN))

$(SIM_DIR)/files.f: $(SIM_DESIGN)
	@mkdir -p $(@D)
	{ echo "+define+FUNCTIONAL"; echo "--timescale 1ns/1ps"; \
	  for file in $(KIT_MODELS); do echo $$file; done; \
	  $(PYTHON) -c 'import json, os, sys; d = json.load(open(sys.argv[1])); [print(os.path.abspath(f)) for f in d["files"] + d["bench"]["files"]]' $(SIM_DESIGN); } > $@

bench-4state: $(SIM_DIR)/files.f
	for run in $(BENCH_RUNS); do \
	  args="$${run//@/ }"; log=$(SIM_DIR)/$$(echo $$run | tr -c 'a-z0-9\n' '_').log; \
	  (cd $(SIM_DIR) && $(call SIM_RUN,files.f,$$args +period_ns=$(CORE_PERIOD))) > $$log 2>&1 || true; \
	  if tail -n 5 $$log | grep -q '^BENCH PASS'; then echo "pass  $$args"; else echo "FAIL  $$args ($$log)"; touch $(SIM_DIR)/failed; fi; \
	done
	! test -e $(SIM_DIR)/failed || { rm -f $(SIM_DIR)/failed; exit 1; }

# picture of the placed level, by the open tool
picture: $(B)/placed.png

$(B)/placed.png: $(B)/placed.odb flow/picture.tcl
	PICTURE_DEF=$(B)/placed.def PICTURE=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tee $(B)/logs/picture.log
	test -s $@

# picture of the routed level
routed-picture: $(B)/final.png

$(B)/final.png: $(B)/final.def flow/picture.tcl
	PICTURE_DEF=$(B)/final.def PICTURE=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tee $(B)/logs/final_picture.log
	test -s $@

# Small copies of both placed pictures for the run records
run-pictures:
	$(MAKE) --no-print-directory LEVEL=hsw_slice picture
	$(MAKE) --no-print-directory LEVEL=hsw_top picture
	convert $(BUILD)/hsw_slice/placed.png -resize 900x -colors 64 runs/hsw_slice_placed.png
	convert $(BUILD)/hsw_top/placed.png -resize 420x -colors 64 runs/hsw_top_placed.png

# What CI runs: the slice through placement, whose stages stop on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an open supply; then equivalence and the
# floorplan and scan check.
ci-flow:
	$(MAKE) --no-print-directory LEVEL=hsw_slice place
	$(MAKE) --no-print-directory LEVEL=hsw_slice equiv
	$(MAKE) --no-print-directory LEVEL=hsw_slice check-floorplan

# The project's own checks of the routed block: coverage, the bench's test_mode rule on a bench that
# breaks it, the SRAM rule of scan test on the RTL, gate-level simulation with and without the
# routed delays, at-speed capture among them, flat timing with the clock tree, shift separation, the
# nets across the slice boundary and the top's share of the slices' south-edge budgets, the core
# period of every mode against the speed grade, the
# physical checks, whose functional load is sign-off's power of each level (POWER_RUNS: folder of
# each level's sign-off power run), the antennas across the slice boundary in the top's GDS, the
# abstract against release 1.1's, and the clock gates: their registers against release 1.1's in
# lockstep, a BIST retest, the load duty at the workload, each gate's place and clock arrival, and
# each level's power by class; and own benches for the two mutants of the top that sign-off's bench
# leaves alive. Every check runs, and the target fails at the end if any did.
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
POWER_RUNS ?= $(BUILD)/signoff
OWN_CHECKS = coverage bench-test-mode-case bench-sram-idle check-gate check-gate-timed check-sta gate-activity \
  "check-period check-period-case" \
  "check-physical PHYS_SLICE_POWER=$(POWER_RUNS)/hsw_slice/power/instances.tsv PHYS_TOP_POWER=$(POWER_RUNS)/hsw_top/power/instances.tsv" \
  "check-antenna check-antenna-case" check-abstract "check-gating-lockstep check-gating-lockstep-case" \
  "check-gating-bist-retest check-gating-bist-retest-case" load-duty "clock-gates LEVEL=hsw_slice" \
  "clock-gates LEVEL=hsw_top" "power-split POWER_SPLIT_RUN=$(POWER_RUNS)/hsw_slice" \
  "power-split POWER_SPLIT_RUN=$(POWER_RUNS)/hsw_top" "check-survivors check-survivors-case" \
  "check-survivors SURVIVORS_EGRESS_ARGS=+inverted"
own-checks:
	$(MAKE) --no-print-directory LEVEL=hsw_top final gds
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -j2 $$check || failed="$$failed $${check%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# Sign-off: both levels laid out (the slice first), each signed off whole and recorded, then the
# own checks on the same build. Every step runs, and the target fails at the end if any did.
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory LEVEL=hsw_top final gds || failed="$$failed layout"; \
	$(SIGNOFF) run signoff/hsw_slice.toml --record -j $(SIGNOFF_CORES) || failed="$$failed hsw_slice"; \
	$(SIGNOFF) run signoff/hsw_top.toml --record -j $(SIGNOFF_CORES) || failed="$$failed hsw_top"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; echo "make signoff passed"

# The README's test command: sign-off's lock, design and bench checks, with mutants and coverage
# over the whole RTL at the top; the slice's flow through placement, whose stages stop on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro or an open supply,
# with equivalence and the floorplan and scan check; and the early constraint and tap checks, on
# the placed slice (the synthesized netlist has no scan ports for its exceptions to match) and on
# the top's netlist. The top is synthesized with
# the slices as black boxes of their RTL ports, in a folder of its own.
CI := $(BUILD)/ci
ci:
	$(SIGNOFF) run signoff/hsw_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/hsw_top
	$(SIGNOFF) run signoff/hsw_slice.toml --only lock,design,bench --out $(CI)/hsw_slice
	$(MAKE) --no-print-directory ci-flow
	$(SIGNOFF) run signoff/hsw_slice.toml --early $(BUILD)/hsw_slice/placed.def --out $(CI)/hsw_slice-early
	$(MAKE) --no-print-directory LEVEL=hsw_top BUILD=$(CI)/unrouted SYNTH_LIBERTY="$(SC_LIB_SLOW)" MACRO_LEFS= synth
	$(SIGNOFF) run signoff/hsw_top.toml --early $(CI)/unrouted/hsw_top/synth.v --out $(CI)/hsw_top-early

# A script of one's own on a stage's database, with the level's settings, for looking into a result:
# make script LEVEL=hsw_top SCRIPT=look.tcl INPUT=build/hsw_top/cts.odb
script: private STAGE = script
script: private RUN = script
script: private STAGE_SCRIPT = $(SCRIPT)
script:
	STAGE_INPUT=$(INPUT) $(PNR_RUN) 2>&1 | tee $(B)/logs/script.log

clean:
	rm -rf $(B)

# hand-off views
HANDOFF_RELEASE ?= 1.5
HANDOFF_RELEASE_NOTE ?= the routed levels of the flow, written by make handoff
-include flow/handoff.mk

# the project's own checks, one fragment each
include $(sort $(wildcard checks/*.mk))
