# The slice's ECO, on the routed 1.0 slice

export IDLE_GATE = sg13g2_nor2b_1
# The flow times test_mode at the core clock, as in 1.0, and a plain buffer left its new paths to
# the enables 0.16 ns short of hold at fast; a delay cell in its place covers that.
export IDLE_TEST_BUFFER = sg13g2_dlygate4sd3_1
export IDLE_ENABLE_PINS = A_MEN B_MEN A_BIST_MEN B_BIST_MEN

eco-slice: $(SLICE_ECO)/final.odb $(SLICE_ECO)/final.gds $(SLICE_ECO)/reports/scan_chains.rpt eco-slice-views

# The ECO reads the patched flow constraints alone, so a bench patch does not run it again.
SDC_ECO = $(addprefix $(SOURCES_ECO)/constraints/hsw_slice/,flow.sdc common.tcl)
$(SDC_ECO): $(SOURCES_ECO)/applied

$(SLICE_ECO)/final.stamp: eco/sram_idle.tcl flow/open_corners.tcl flow/stage_reports.tcl flow/checks.tcl \
    flow/clock_checks.tcl tools/pnr_stage.tcl $(B)/final.odb $(SDC_ECO) FORCE
	$(call stamp,IDLE_% FINISH_FILL_CELLS FLOOR_MACRO_HALO DROUTE_% ANTENNA_% $(CORNER_STAGE_SETTINGS) $(KIT_SETTINGS))

$(SLICE_ECO)/final.odb: STAGE = eco_sram_idle
$(SLICE_ECO)/final.odb: RUN = eco_sram_idle
$(SLICE_ECO)/final.odb: STAGE_SCRIPT = eco/sram_idle.tcl
$(SLICE_ECO)/final.odb: $(SLICE_ECO)/final.stamp
	STAGE_INPUT=$(B)/final.odb STAGE_OUTPUT=$@ REPORTS=$(SLICE_ECO)/reports \
	  SDC_FILE=$(SOURCES_ECO)/constraints/hsw_slice/flow.sdc $(PNR_RUN) 2>&1 | tee $(SLICE_ECO)/logs/eco_sram_idle.log

$(SLICE_ECO)/final.def $(SLICE_ECO)/final.v $(SLICE_ECO)/final.spef: $(SLICE_ECO)/final.odb
	test -s $@

# the chains as stitched in 1.0, which the ECO leaves alone
$(SLICE_ECO)/reports/scan_chains.rpt: $(B)/reports/scan_chains.rpt $(SLICE_ECO)/final.odb
	cp $(B)/reports/scan_chains.rpt $(B)/reports/scan_chains.txt $(@D)/

$(SLICE_ECO)/final.gds: $(SLICE_ECO)/final.def flow/gds.py $(GDS_FILES)
	$(GDS_PYTHON) flow/gds.py --def $< --top $(DESIGN) --tech $(KIT_PLATFORM)/sg13g2.lyt \
	  --map $(KIT_PLATFORM)/sg13g2.map --lef $(LEF_FILES) --gds $(GDS_FILES) --out $@ \
	  2>&1 | tee $(SLICE_ECO)/logs/gds.log

# timing views and abstract, a corner a session, as for 1.0
VIEWS_ECO := $(SLICE_ECO)/views
eco-slice-views: $(VIEWS_ECO)/$(DESIGN).lef $(foreach corner,slow typ fast,$(VIEWS_ECO)/$(DESIGN)_$(corner).lib)

$(VIEWS_ECO)/sdc/flow.sdc: $(SOURCES_ECO)/applied
	@mkdir -p $(@D)
	for file in $(SOURCES_ECO)/constraints/hsw_slice/flow.sdc $(SOURCES_ECO)/constraints/hsw_slice/*.tcl; do \
	  sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

define eco_view_corner
$(VIEWS_ECO)/$(1).stamp: flow/views.tcl flow/open.tcl tools/pnr_stage.tcl $(SLICE_ECO)/final.odb $(VIEWS_ECO)/sdc/flow.sdc $(2) FORCE
	$$(call stamp,VIEW_% $(KIT_SETTINGS))

$(VIEWS_ECO)/$(DESIGN)_$(1).lib $(3) &: STAGE = views
$(VIEWS_ECO)/$(DESIGN)_$(1).lib $(3) &: RUN = eco_views_$(1)
$(VIEWS_ECO)/$(DESIGN)_$(1).lib $(3) &: STAGE_SCRIPT = flow/views.tcl
$(VIEWS_ECO)/$(DESIGN)_$(1).lib $(3) &: $(VIEWS_ECO)/$(1).stamp
	STAGE_INPUT=$(SLICE_ECO)/final.odb VIEW_SPEF=$(SLICE_ECO)/final.spef SDC_FILE=$(VIEWS_ECO)/sdc/flow.sdc \
	LIBERTY="$(2)" VIEW_CORNER=$(1) VIEW_LIB=$(VIEWS_ECO)/$(DESIGN)_$(1).lib VIEW_LEF=$(3) \
	$$(PNR_RUN) 2>&1 | tee $(SLICE_ECO)/logs/views_$(1).log
endef
$(eval $(call eco_view_corner,slow,$(SC_LIB_SLOW) $(MACRO_LIBS_SLOW),$(VIEWS_ECO)/$(DESIGN).lef))
$(eval $(call eco_view_corner,typ,$(SC_LIB_TYP) $(MACRO_LIBS_TYP),))
$(eval $(call eco_view_corner,fast,$(SC_LIB_FAST) $(MACRO_LIBS_FAST),))

# pictures of the ECO's cells and wires beside each macro, side by side
eco-picture: $(SLICE_ECO)/eco_region.png

$(SLICE_ECO)/eco_region.png: $(SLICE_ECO)/final.def $(SLICE_ECO)/reports/eco_changes.rpt eco/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_CHANGES=$(SLICE_ECO)/reports/eco_changes.rpt \
	  PICTURE_MACROS="u_sram_div.u_ram u_sram_main.u_ram" PICTURE_RESOLUTION=0.05 PICTURE_MARGIN=8 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit eco/picture.tcl \
	  2>&1 | tee $(SLICE_ECO)/logs/picture.log
	convert $(@D)/eco_region_u_sram_div.u_ram.png $(@D)/eco_region_u_sram_main.u_ram.png -background white \
	  -splice 20x0 +append $@

# Slack of the slice before and after the ECO, each mode and corner in a session of its own, on
# the flow's parasitics: make eco-timing LEVEL=hsw_slice
MODE_SESSIONS = $(foreach label,before after,$(foreach mode,func shift capture,$(foreach corner,slow typ fast,$(label)_$(mode)_$(corner))))
MODE_REPORTS = $(SLICE_ECO)/reports/modes
eco-timing: $(MODE_REPORTS)/summary.rpt

$(MODE_REPORTS)/summary.rpt: $(foreach session,$(MODE_SESSIONS),$(MODE_REPORTS)/$(session).rpt)
	cat $^ > $@
	grep -E "^(before|after)" $@

mode_input = $(if $(filter before,$(1)),$(B)/final,$(SLICE_ECO)/final)
mode_sdc = $(if $(filter before,$(1)),constraints,$(SOURCES_ECO)/constraints)/hsw_slice/$(2).sdc
mode_liberty = $(SC_LIB_$(call uppercase,$(1))) $(SRAM_LIB_$(call uppercase,$(1)))
uppercase = $(subst slow,SLOW,$(subst typ,TYP,$(subst fast,FAST,$(1))))
$(MODE_REPORTS)/%.rpt: private STAGE = eco_timing
$(MODE_REPORTS)/%.rpt: private RUN = eco_timing_$*
$(MODE_REPORTS)/%.rpt: private STAGE_SCRIPT = eco/report_modes.tcl
$(MODE_REPORTS)/%.rpt: private THREADS = 2
$(MODE_REPORTS)/%.rpt: eco/report_modes.tcl $(B)/final.odb $(SLICE_ECO)/final.odb $(SDC_ECO)
	@mkdir -p $(@D)
	$(eval label := $(word 1,$(subst _, ,$*)))
	$(eval mode := $(word 2,$(subst _, ,$*)))
	$(eval corner := $(word 3,$(subst _, ,$*)))
	STAGE_INPUT=$(call mode_input,$(label)).odb MODE_SPEF=$(call mode_input,$(label)).spef \
	  MODE_SDC=$(call mode_sdc,$(label),$(mode)) LIBERTY="$(call mode_liberty,$(corner))" MODE_REPORT=$@ \
	  MODE_LABEL=$(label) MODE_NAME=$(mode) MODE_CORNER=$(corner) $(PNR_RUN) > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }
