# The slice's ECO, on the signed-off 1.3 slice

eco-slice: $(SLICE_ECO)/final.odb $(SLICE_ECO)/final.gds $(SLICE_ECO)/reports/scan_chains.rpt \
  $(SLICE_ECO)/reports/scan_chains.txt eco-slice-views

# The ECO reads the patched flow constraints alone, so a bench patch does not run it again.
SDC_SLICE_ECO := $(SOURCES_ECO)/constraints/hsw_slice/flow.sdc
SDC_INPUTS_ECO := $(SDC_SLICE_ECO) $(SOURCES_ECO)/constraints/hsw_slice/common.tcl $(SOURCES_ECO)/constraints/speed_grade.tcl
$(SDC_INPUTS_ECO): $(SOURCES_ECO)/applied

# stage 1: the change on the routed 1.3 slice, which also writes the chains as stitched after it
CHANGE_OUTPUTS_ECO := $(SLICE_ECO)/reports/eco_change.rpt $(SLICE_ECO)/reports/scan_chains.rpt \
  $(SLICE_ECO)/reports/scan_chains.txt

$(SLICE_ECO)/eco_change.stamp: flow/eco_change.tcl flow/open.tcl tools/pnr_stage.tcl $(SLICE)/final.odb $(SDC_INPUTS_ECO) \
    $(CORNER_STAGE_FILES) flow/clock_checks.tcl $(CHANGE_SCRIPT_ECO) $(ECO_GATES) FORCE
	$(call stamp,CHANGE_SCRIPT_ECO LOCK_SETTINGS ECO_CHANGE_% DROUTE_% ROUTE_VIOLATIONS_CARRIED $(CORNER_STAGE_SETTINGS) $(KIT_SETTINGS))

$(SLICE_ECO)/eco_change.odb: private B := $(SLICE_ECO)
$(SLICE_ECO)/eco_change.odb: private STAGE = eco_change
$(SLICE_ECO)/eco_change.odb: private RUN = eco_change
$(SLICE_ECO)/eco_change.odb: private STAGE_SCRIPT = flow/eco_change.tcl
$(SLICE_ECO)/eco_change.odb: $(SLICE_ECO)/eco_change.stamp
	rm -f $(CHANGE_OUTPUTS_ECO)
	STAGE_INPUT=$(SLICE)/final.odb STAGE_OUTPUT=$@ REPORTS=$(SLICE_ECO)/reports SDC_FILE=$(SDC_SLICE_ECO) \
	  ECO_CHANGE_SCRIPT=$(CHANGE_SCRIPT_ECO) LOCK_GATES=$(ECO_GATES) $(LOCK_SETTINGS) $(PNR_RUN) 2>&1 | tee $(SLICE_ECO)/logs/eco_change.log
	for file in $(CHANGE_OUTPUTS_ECO); do test -s $$file || { echo "the change stage wrote no $$file"; exit 1; }; done

$(SLICE_ECO)/eco_change.def $(SLICE_ECO)/eco_change.spef $(CHANGE_OUTPUTS_ECO): $(SLICE_ECO)/eco_change.odb
	test -s $@

# stage 2: the flow's finish on the changed slice, fill around the new cells and the final files
$(SLICE_ECO)/final.stamp: flow/finish.tcl flow/open.tcl tools/pnr_stage.tcl $(SLICE_ECO)/eco_change.odb $(SDC_INPUTS_ECO) \
    $(CORNER_STAGE_FILES) flow/clock_checks.tcl FORCE
	$(call stamp,FINISH_% ANTENNA_% $(CORNER_STAGE_SETTINGS) $(KIT_SETTINGS))

$(SLICE_ECO)/final.odb: private B := $(SLICE_ECO)
$(SLICE_ECO)/final.odb: private STAGE = finish
$(SLICE_ECO)/final.odb: private RUN = finish
$(SLICE_ECO)/final.odb: private STAGE_SCRIPT = flow/finish.tcl
$(SLICE_ECO)/final.odb: $(SLICE_ECO)/final.stamp
	STAGE_INPUT=$(SLICE_ECO)/eco_change.odb STAGE_OUTPUT=$@ REPORTS=$(SLICE_ECO)/reports SDC_FILE=$(SDC_SLICE_ECO) \
	  $(PNR_RUN) 2>&1 | tee $(SLICE_ECO)/logs/finish.log

$(SLICE_ECO)/final.def $(SLICE_ECO)/final.v $(SLICE_ECO)/final.spef $(SLICE_ECO)/final_hold_cells.txt: $(SLICE_ECO)/final.odb
	test -s $@

$(SLICE_ECO)/final.gds: $(SLICE_ECO)/final.def flow/gds.py $(GDS_FILES)
	$(GDS_PYTHON) flow/gds.py --def $< --top $(DESIGN) --tech $(KIT_PLATFORM)/sg13g2.lyt \
	  --map $(KIT_PLATFORM)/sg13g2.map --lef $(LEF_FILES) --gds $(GDS_FILES) --out $@ \
	  2>&1 | tee $(SLICE_ECO)/logs/gds.log

# Timing views and abstract, a corner a session, from constraints without the driving cells, as
# the flow writes them for 1.3
VIEWS_ECO := $(SLICE_ECO)/views
SDC_VIEWS_ECO := $(VIEWS_ECO)/sdc/hsw_slice/flow.sdc
eco-slice-views: $(VIEWS_ECO)/$(DESIGN).lef $(foreach corner,slow typ fast,$(VIEWS_ECO)/$(DESIGN)_$(corner).lib)

$(SDC_VIEWS_ECO): $(SDC_INPUTS_ECO)
	@mkdir -p $(@D)
	for file in $(filter-out %/speed_grade.tcl,$^); do sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	cp $(SOURCES_ECO)/constraints/speed_grade.tcl $(VIEWS_ECO)/sdc/

# $(1) corner, $(2) its libraries, $(3) the abstract written in the same session
define eco_view_corner
$(VIEWS_ECO)/$(1).stamp: flow/views.tcl flow/open.tcl tools/pnr_stage.tcl $(SLICE_ECO)/final.odb $(SLICE_ECO)/final.spef \
    $(SDC_VIEWS_ECO) $(2) FORCE
	$$(call stamp,VIEW_% $(KIT_SETTINGS))

$(VIEWS_ECO)/$(DESIGN)_$(1).lib $(3) &: private B := $(SLICE_ECO)
$(VIEWS_ECO)/$(DESIGN)_$(1).lib $(3) &: private STAGE = views
$(VIEWS_ECO)/$(DESIGN)_$(1).lib $(3) &: private RUN = views_$(1)
$(VIEWS_ECO)/$(DESIGN)_$(1).lib $(3) &: private STAGE_SCRIPT = flow/views.tcl
$(VIEWS_ECO)/$(DESIGN)_$(1).lib $(3) &: $(VIEWS_ECO)/$(1).stamp
	STAGE_INPUT=$(SLICE_ECO)/final.odb VIEW_SPEF=$(SLICE_ECO)/final.spef SDC_FILE=$(SDC_VIEWS_ECO) LIBERTY="$(2)" \
	VIEW_CORNER=$(1) VIEW_LIB=$(VIEWS_ECO)/$(DESIGN)_$(1).lib VIEW_LEF=$(3) REPORTS=$(SLICE_ECO)/reports \
	$$(PNR_RUN) 2>&1 | tee $(SLICE_ECO)/logs/views_$(1).log
endef
$(eval $(call eco_view_corner,slow,$(SC_LIB_SLOW) $(MACRO_LIBS_SLOW),$(VIEWS_ECO)/$(DESIGN).lef))
$(eval $(call eco_view_corner,typ,$(SC_LIB_TYP) $(MACRO_LIBS_TYP),))
$(eval $(call eco_view_corner,fast,$(SC_LIB_FAST) $(MACRO_LIBS_FAST),))
