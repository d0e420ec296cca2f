# Hand-off of release 1.1 in $(BUILD_ECO)/handoff

# The hand-off's own rules run in a make of their own on the 1.1 build. That build and its patched
# constraints are named by absolute paths, which no rule of the flow or of the ECO matches, so the
# hand-off reads them as they are and never starts a layout stage or patches the sources again. The ECO leaves the scan chains alone, and the
# top's own stitching report stays in the 1.0 build. These names go on the sub-make's command line
# and so to every make below it, and none of them may match a layout stage's settings.
HANDOFF_ECO := $(BUILD_ECO)/handoff
HANDOFF_ECO_FROM := $(abspath $(BUILD_ECO))
HANDOFF_ECO_VIEWS := $(HANDOFF_ECO)/work/hsw_top/views
HANDOFF_ECO_NOTE = release 1.0 with the SRAM idle ECO, ten cells per slice that hold every SRAM enable \
  low in scan test (eco/sram_idle.tcl on the routed slice, eco/top.tcl, eco/constraints.patch), \
  written by make handoff (its rule handoff-eco)
HANDOFF_ECO_SETTINGS = HANDOFF_ROOT=$(HANDOFF_ECO) HANDOFF_RUNS=$(HANDOFF_ECO)/work HANDOFF_FROM=$(HANDOFF_ECO_FROM) \
  HANDOFF_REPORTS_hsw_top=$(abspath $(BUILD))/hsw_top/reports HANDOFF_VIEWS_hsw_top=$(HANDOFF_ECO_VIEWS) \
  HANDOFF_CONSTRAINTS=$(abspath $(SOURCES_ECO))/constraints HANDOFF_RELEASE=1.1 'HANDOFF_RELEASE_NOTE=$(strip $(HANDOFF_ECO_NOTE))'

.PHONY: handoff-eco handoff-check-eco handoff-cases-eco handoff-release-case

# The delivered slice must hold the ECO's ten cells, or the hand-off is not of release 1.1.
handoff_release_check = cells=$$(grep -cE '^ *sg13g2_[a-z0-9_]+ eco_(idle|test_mode)_' $(1) || true); \
  if [ "$$cells" != 10 ]; then echo "NOT RELEASE 1.1: $(1) holds $$cells of the ECO's 10 cells"; exit 1; fi; \
  echo "release 1.1: $(1) holds the ECO's 10 cells"

# With BUILD given as an absolute path the ECO's own rules would match those names.
ifneq ($(filter /%,$(BUILD)),)
handoff-eco handoff-check-eco handoff-cases-eco:
	@echo "$@ needs BUILD as a relative path and not $(BUILD)"; exit 1
else
handoff-eco:
	$(MAKE) --no-print-directory $(HANDOFF_ECO_SETTINGS) handoff
	$(call handoff_release_check,$(HANDOFF_ECO)/hsw_slice/hsw_slice.v)

handoff-check-eco handoff-cases-eco:
	$(MAKE) --no-print-directory $(HANDOFF_ECO_SETTINGS) $(@:-eco=)
endif

# the same check on the 1.0 slice, which must fail
handoff-cases-eco: handoff-release-case
handoff-release-case:
	@mkdir -p $(HANDOFF_ECO)/work
	if ($(call handoff_release_check,$(SLICE)/final.v)) > $(HANDOFF_ECO)/work/release_case.log 2>&1; then \
	  echo "the release check passed the 1.0 slice"; exit 1; fi
	grep "^NOT RELEASE 1.1: $(SLICE)/final.v holds 0 of the ECO's 10 cells" $(HANDOFF_ECO)/work/release_case.log

# The 1.1 build has no timing views or abstract of the top, so the hand-off writes them as the flow
# does for 1.0: a session a corner on the ECO'd top and the ECO'd slice's views, from constraints
# without the driving cells. The run records go to the hand-off's folder, not to the 1.0 top's.
ifeq ($(LEVEL),hsw_top)
HANDOFF_ECO_LEFS = $(TECH_LEF) $(SC_LEF) $(HANDOFF_ECO_FROM)/hsw_slice/views/hsw_slice.lef

$(HANDOFF_ECO_VIEWS)/sdc/flow.sdc: $(addprefix $(abspath $(SOURCES_ECO))/constraints/hsw_top/,flow.sdc clocks.tcl common.tcl)
	@mkdir -p $(@D)
	for file in $^; do sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

# $(1) corner, $(2) its libraries, $(3) the abstract written in the same session
define handoff_eco_view
$(HANDOFF_ECO_VIEWS)/hsw_top_$(1).lib $(3) &: private B := $(HANDOFF_ECO)/work/hsw_top
$(HANDOFF_ECO_VIEWS)/hsw_top_$(1).lib $(3) &: private STAGE = views
$(HANDOFF_ECO_VIEWS)/hsw_top_$(1).lib $(3) &: private RUN = views_$(1)
$(HANDOFF_ECO_VIEWS)/hsw_top_$(1).lib $(3) &: private STAGE_SCRIPT = flow/views.tcl
$(HANDOFF_ECO_VIEWS)/hsw_top_$(1).lib $(3) &: private THREADS = $(HANDOFF_THREADS)
$(HANDOFF_ECO_VIEWS)/hsw_top_$(1).lib $(3) &: flow/views.tcl flow/open.tcl tools/pnr_stage.tcl \
  $(HANDOFF_ECO_FROM)/hsw_top/final.odb $(HANDOFF_ECO_FROM)/hsw_top/final.spef $(HANDOFF_ECO_VIEWS)/sdc/flow.sdc $(2)
	@mkdir -p $(HANDOFF_ECO)/work/hsw_top/logs
	STAGE_INPUT=$(HANDOFF_ECO_FROM)/hsw_top/final.odb VIEW_SPEF=$(HANDOFF_ECO_FROM)/hsw_top/final.spef \
	SDC_FILE=$(HANDOFF_ECO_VIEWS)/sdc/flow.sdc LEF_FILES="$(HANDOFF_ECO_LEFS)" LIBERTY="$(2)" VIEW_CORNER=$(1) \
	VIEW_LIB=$(HANDOFF_ECO_VIEWS)/hsw_top_$(1).lib VIEW_LEF=$(3) \
	  $$(PNR_RUN) > $(HANDOFF_ECO)/work/hsw_top/logs/views_$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_ECO)/work/hsw_top/logs/views_$(1).log; exit 1; }
endef
$(eval $(call handoff_eco_view,slow,$(SC_LIB_SLOW) $(HANDOFF_ECO_FROM)/hsw_slice/views/hsw_slice_slow.lib,$(HANDOFF_ECO_VIEWS)/hsw_top.lef))
$(eval $(call handoff_eco_view,typ,$(SC_LIB_TYP) $(HANDOFF_ECO_FROM)/hsw_slice/views/hsw_slice_typ.lib,))
$(eval $(call handoff_eco_view,fast,$(SC_LIB_FAST) $(HANDOFF_ECO_FROM)/hsw_slice/views/hsw_slice_fast.lib,))
endif
