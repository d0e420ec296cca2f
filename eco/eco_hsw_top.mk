# The top of release 1.4: its 1.3 layout, unchanged, on the ECO'd slice's abstract and layout

TOP_BASE_ECO := $(BUILD)/hsw_top
LEFS_TOP_ECO = $(TECH_LEF) $(SC_LEF) $(SLICE_ECO)/views/hsw_slice.lef
GDS_TOP_ECO = $(filter-out $(SLICE)/final.gds,$(GDS_FILES)) $(SLICE_ECO)/final.gds

eco-top: $(TOP_ECO)/final.odb $(TOP_ECO)/final.v $(TOP_ECO)/final.spef $(TOP_ECO)/final_hold_cells.txt \
  $(TOP_ECO)/final.gds

# The top's netlist, parasitics and record of hold cells are those of 1.3, byte for byte. Its DEF
# is the 1.3 DEF read on the new abstract, which fails on a pin that the abstract lacks, and
# written again, so that sign-off's frozen check compares the two.
$(TOP_ECO)/final.v $(TOP_ECO)/final.spef $(TOP_ECO)/final_hold_cells.txt: $(TOP_ECO)/final%: $(TOP_BASE_ECO)/final%
	cp -p $< $@

$(TOP_ECO)/final.stamp: eco/top.tcl tools/pnr_stage.tcl $(TOP_BASE_ECO)/final.def $(SLICE_ECO)/views/hsw_slice.lef FORCE
	$(call stamp,$(KIT_SETTINGS))

$(TOP_ECO)/final.odb: private B := $(TOP_ECO)
$(TOP_ECO)/final.odb: private STAGE = eco_top
$(TOP_ECO)/final.odb: private RUN = eco_top
$(TOP_ECO)/final.odb: private STAGE_SCRIPT = eco/top.tcl
$(TOP_ECO)/final.odb: $(TOP_ECO)/final.stamp
	ECO_DEF=$(TOP_BASE_ECO)/final.def ECO_LEFS="$(LEFS_TOP_ECO)" STAGE_OUTPUT=$@ REPORTS=$(TOP_ECO)/reports \
	  $(PNR_RUN) 2>&1 | tee $(TOP_ECO)/logs/eco_top.log

$(TOP_ECO)/final.def: $(TOP_ECO)/final.odb
	test -s $@

$(TOP_ECO)/final.gds: $(TOP_ECO)/final.def flow/gds.py $(GDS_TOP_ECO)
	$(GDS_PYTHON) flow/gds.py --def $< --top $(DESIGN) --tech $(KIT_PLATFORM)/sg13g2.lyt \
	  --map $(KIT_PLATFORM)/sg13g2.map --lef $(LEFS_TOP_ECO) --gds $(GDS_TOP_ECO) --out $@ \
	  2>&1 | tee $(TOP_ECO)/logs/gds.log
