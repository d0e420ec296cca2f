# Hand-off of release 1.4 in $(BUILD_ECO)/handoff

# make handoff, handoff-check and handoff-cases deliver and check release 1.4: these rules call
# flow/handoff.mk's again in a make of their own with HANDOFF_RELEASE set. The -1.3 targets do the
# same for release 1.3 from the 1.3 build.
#
# That make reads the 1.4 build and its patched constraints by absolute paths, which no rule of the
# flow or of the ECO matches, so the hand-off takes them as they are and never starts a layout stage
# or patches the sources again. The top's layout and its stitching report are those of 1.3, and the
# slice's chains are those that the change stage wrote. These names go on the sub-make's command
# line and so to every make below it, and none of them may match a layout stage's settings.
HANDOFF_ECO := $(BUILD_ECO)/handoff
HANDOFF_ECO_FROM := $(abspath $(BUILD_ECO))
HANDOFF_ECO_VIEWS := $(HANDOFF_ECO)/work/hsw_top/views
HANDOFF_ECO_NOTE = release 1.3 with the ECO of the lock rule on the routed slice (eco/rtl.patch, $(CHANGE_SCRIPT_ECO) in \
  the change stage, eco/top.tcl), written by make handoff
HANDOFF_ECO_SETTINGS = HANDOFF_ROOT=$(HANDOFF_ECO) HANDOFF_RUNS=$(HANDOFF_ECO)/work HANDOFF_FROM=$(HANDOFF_ECO_FROM) \
  HANDOFF_REPORTS_hsw_top=$(abspath $(BUILD))/hsw_top/reports HANDOFF_VIEWS_hsw_top=$(HANDOFF_ECO_VIEWS) \
  HANDOFF_CONSTRAINTS=$(abspath $(SOURCES_ECO))/constraints HANDOFF_RELEASE=1.4 'HANDOFF_RELEASE_NOTE=$(strip $(HANDOFF_ECO_NOTE))'
HANDOFF_TARGETS_ECO := handoff handoff-check handoff-cases

# The delivered slice must hold release 1.3's flip-flops and the ECO's, as many as the synthesis of
# the 1.4 RTL adds to that of 1.3, or the hand-off is not of release 1.4.
flops_in = $$(grep -cE '^ *sg13g2_s?df[a-z0-9_]* ' $(1) || true)
handoff_release_check = base=$(call flops_in,$(SLICE)/final.v); \
  added=$$(( $(call flops_in,$(NETLIST_ECO)) - $(call flops_in,$(SLICE)/synth.v) )); \
  now=$(call flops_in,$(1)); \
  if [ "$$base" = 0 ] || [ "$$added" -le 0 ] || [ "$$now" != $$(( base + added )) ]; then \
    echo "NOT RELEASE 1.4: $(1) holds $$now flip-flops, release 1.3's slice $$base, and the 1.4 RTL adds $$added"; exit 1; fi; \
  echo "release 1.4: $(1) holds $$now flip-flops, release 1.3's $$base and the $$added of the ECO"

.PHONY: $(HANDOFF_TARGETS_ECO) $(addsuffix -1.3,$(HANDOFF_TARGETS_ECO)) handoff-release-case

ifeq ($(HANDOFF_RELEASE),)
# With BUILD given as an absolute path the ECO's own rules would match those names.
ifneq ($(filter /%,$(BUILD)),)
$(HANDOFF_TARGETS_ECO):
	@echo "$@ needs BUILD as a relative path and not $(BUILD)"; exit 1
else
handoff:
	$(MAKE) --no-print-directory $(HANDOFF_ECO_SETTINGS) handoff
	$(call handoff_release_check,$(HANDOFF_ECO)/hsw_slice/hsw_slice.v)

handoff-check handoff-cases:
	$(MAKE) --no-print-directory $(HANDOFF_ECO_SETTINGS) $@
endif

# the release check on the 1.3 slice, which must fail
handoff-cases: handoff-release-case
handoff-release-case:
	@mkdir -p $(HANDOFF_ECO)/work
	if ($(call handoff_release_check,$(SLICE)/final.v)) > $(HANDOFF_ECO)/work/release_case.log 2>&1; then \
	  echo "the release check passed the 1.3 slice"; exit 1; fi
	grep "^NOT RELEASE 1.4: $(SLICE)/final.v holds [0-9]* flip-flops, release 1.3's slice [0-9]*, and the 1.4 RTL adds [1-9]" \
	  $(HANDOFF_ECO)/work/release_case.log

$(addsuffix -1.3,$(HANDOFF_TARGETS_ECO)):
	$(MAKE) --no-print-directory HANDOFF_RELEASE=1.3 \
	  'HANDOFF_RELEASE_NOTE=the routed levels of the release 1.3 flow, written by make handoff-1.3' $(@:-1.3=)
endif

# The 1.4 build has no timing views or abstract of the top, so the hand-off writes them as the flow
# does for 1.3: a session a corner on the 1.4 top and the ECO'd slice's views, from constraints
# without the driving cells. The run records go to the hand-off's folder, not to the 1.3 top's.
ifeq ($(LEVEL)-$(HANDOFF_RELEASE),hsw_top-1.4)
HANDOFF_ECO_LEFS = $(TECH_LEF) $(SC_LEF) $(HANDOFF_ECO_FROM)/hsw_slice/views/hsw_slice.lef
HANDOFF_ECO_SDC := $(HANDOFF_ECO_VIEWS)/sdc/hsw_top/flow.sdc

$(HANDOFF_ECO_SDC): $(addprefix $(abspath $(SOURCES_ECO))/constraints/hsw_top/,flow.sdc clocks.tcl common.tcl)
	@mkdir -p $(@D)
	for file in $^; do sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	cp $(abspath $(SOURCES_ECO))/constraints/speed_grade.tcl $(HANDOFF_ECO_VIEWS)/sdc/

# $(1) corner, $(2) its libraries, $(3) the abstract written in the same session
define handoff_eco_view
$(HANDOFF_ECO_VIEWS)/hsw_top_$(1).lib $(3) &: private B := $(HANDOFF_ECO)/work/hsw_top
$(HANDOFF_ECO_VIEWS)/hsw_top_$(1).lib $(3) &: private STAGE = views
$(HANDOFF_ECO_VIEWS)/hsw_top_$(1).lib $(3) &: private RUN = views_$(1)
$(HANDOFF_ECO_VIEWS)/hsw_top_$(1).lib $(3) &: private STAGE_SCRIPT = flow/views.tcl
$(HANDOFF_ECO_VIEWS)/hsw_top_$(1).lib $(3) &: private THREADS = $(HANDOFF_THREADS)
$(HANDOFF_ECO_VIEWS)/hsw_top_$(1).lib $(3) &: flow/views.tcl flow/open.tcl tools/pnr_stage.tcl \
  $(HANDOFF_ECO_FROM)/hsw_top/final.odb $(HANDOFF_ECO_FROM)/hsw_top/final.spef $(HANDOFF_ECO_SDC) $(2)
	@mkdir -p $(HANDOFF_ECO)/work/hsw_top/logs
	STAGE_INPUT=$(HANDOFF_ECO_FROM)/hsw_top/final.odb VIEW_SPEF=$(HANDOFF_ECO_FROM)/hsw_top/final.spef \
	SDC_FILE=$(HANDOFF_ECO_SDC) LEF_FILES="$(HANDOFF_ECO_LEFS)" LIBERTY="$(2)" VIEW_CORNER=$(1) \
	VIEW_LIB=$(HANDOFF_ECO_VIEWS)/hsw_top_$(1).lib VIEW_LEF=$(3) REPORTS=$(HANDOFF_ECO)/work/hsw_top/reports \
	  $$(PNR_RUN) > $(HANDOFF_ECO)/work/hsw_top/logs/views_$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_ECO)/work/hsw_top/logs/views_$(1).log; exit 1; }
endef
$(eval $(call handoff_eco_view,slow,$(SC_LIB_SLOW) $(HANDOFF_ECO_FROM)/hsw_slice/views/hsw_slice_slow.lib,$(HANDOFF_ECO_VIEWS)/hsw_top.lef))
$(eval $(call handoff_eco_view,typ,$(SC_LIB_TYP) $(HANDOFF_ECO_FROM)/hsw_slice/views/hsw_slice_typ.lib,))
$(eval $(call handoff_eco_view,fast,$(SC_LIB_FAST) $(HANDOFF_ECO_FROM)/hsw_slice/views/hsw_slice_fast.lib,))
endif
