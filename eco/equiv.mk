# The slice ECO's gate list, and the equivalence of the ECO'd slice with the new RTL

ECO_LIBERTY_TYP = $(firstword $(SC_LIB_TYP))
ECO_GATES = $(SLICE_ECO)/lock_clean_gates.tcl

# The change script's settings go to its one run on the command line, since the 1.3 stages' stamps
# take every ECO_% setting of this make. The flops go into chains of at most 250, and a net takes
# at most the kit's fanout of 8. A new flop takes a clock leaf with room within 40 um, or else a
# leaf buffer of its own.
LOCK_SETTINGS = LOCK_SCAN_CHAINS=$(SLICE)/reports/scan_chains.txt LOCK_CHAIN_LIMIT=250 LOCK_FANOUT_LIMIT=8 \
  LOCK_CLOCK_REACH=40

$(ECO_GATES): eco/derive_change.py $(SLICE)/final.v $(NETLIST_ECO)
	@mkdir -p $(@D)
	$(PYTHON) eco/derive_change.py --base $(SLICE)/final.v --new $(NETLIST_ECO) --liberty $(ECO_LIBERTY_TYP) \
	  --out $@ | tee $(SLICE_ECO)/logs/derive_change.log

# Equivalence of the ECO'd slice's netlist, scan outputs taken off, with the new RTL in functional
# mode, in a folder of its own one level below the real path (the checker refuses links).
ECO_EQ := $(SLICE_ECO)/equiv
ECO_EQ_SOURCES = $(addprefix $(SOURCES_ECO)/,$(SYNTH_SOURCES))
.PHONY: eco-equiv eco-equiv-case

eco-equiv: $(ECO_EQ)/passed

$(ECO_EQ)/in/reference.v: $(SOURCES_ECO)/applied
	@mkdir -p $(@D)
	$(SYNTH_REF) --top $(DESIGN) $(foreach lib,$(SYNTH_LIBERTY),--lib $(lib)) \
	  --remove-port scan_out -o $@ $(ECO_EQ_SOURCES)

$(ECO_EQ)/in/netlist.v: private STAGE = eq_netlist
$(ECO_EQ)/in/netlist.v: private RUN = eco_eq_netlist
$(ECO_EQ)/in/netlist.v: private B := $(SLICE_ECO)
$(ECO_EQ)/in/netlist.v: $(SLICE_ECO)/final.odb flow/eq_netlist.tcl tools/pnr_stage.tcl
	@mkdir -p $(@D)
	STAGE_INPUT=$(SLICE_ECO)/final.odb STAGE_OUTPUT=$@ $(PNR_RUN) > $(SLICE_ECO)/logs/eco_eq_netlist.log 2>&1

$(ECO_EQ)/job.yaml: tools/equiv.yaml.in $(NETLIST_ECO)
	@mkdir -p $(ECO_EQ)/in $(ECO_EQ)/out
	rm -rf $(ECO_EQ)/in/stages && cp -r $(dir $(NETLIST_ECO))synth_stages $(ECO_EQ)/in/stages
	sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIBERTY),'$(lib)',)|" \
	  -e "s|@CLOCKS@|$(foreach clock,$(EQ_CLOCKS),'$(clock)',)|" -e 's|,]|]|' \
	  -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET)|' $< > $@

$(ECO_EQ)/passed: $(ECO_EQ)/job.yaml $(ECO_EQ)/in/reference.v $(ECO_EQ)/in/netlist.v
	rm -f $@
	cd $$(realpath $(ECO_EQ)) && $(EQUIV_RUN) job.yaml
	touch $@

# The same proof on a slice whose change list has one gate wrong, which must fail as not
# equivalent: the gate that drives the changed register's data pin gets its first two inputs swapped.
ECO_EQ_CASE := $(BUILD_ECO)/cases/equiv

$(ECO_EQ_CASE)/eco_change.odb: private STAGE = eco_change
$(ECO_EQ_CASE)/eco_change.odb: private RUN = eco_change
$(ECO_EQ_CASE)/eco_change.odb: private STAGE_SCRIPT = flow/eco_change.tcl
$(ECO_EQ_CASE)/eco_change.odb: private B := $(ECO_EQ_CASE)
$(ECO_EQ_CASE)/eco_change.odb: $(ECO_GATES) $(SLICE)/final.odb flow/eco_change.tcl eco/lock_clean.tcl eco/equiv.mk
	rm -rf $(ECO_EQ_CASE)
	mkdir -p $(ECO_EQ_CASE)/logs $(ECO_EQ_CASE)/reports
	net=$$(sed -n 's/.* changed {new \([^}]*\)}.*/\1/p' $(ECO_GATES)); test -n "$$net"; \
	  sed -E "/[XY] \{new $$net\}\}/ s/^(.*\{[A-Z0-9_]+ )(\{[a-z]+ [^}]*\})( [A-Z0-9_]+ )(\{[a-z]+ [^}]*\})/\1\4\3\2/" \
	  $(ECO_GATES) > $(ECO_EQ_CASE)/gates.tcl
	! cmp -s $(ECO_GATES) $(ECO_EQ_CASE)/gates.tcl
	ECO_CHANGE_SCRIPT=eco/lock_clean.tcl $(LOCK_SETTINGS) LOCK_GATES=$(ECO_EQ_CASE)/gates.tcl \
	  REPORTS=$(ECO_EQ_CASE)/reports \
	  STAGE_INPUT=$(SLICE)/final.odb STAGE_OUTPUT=$@ \
	  $(PNR_RUN) > $(ECO_EQ_CASE)/logs/eco_change.log 2>&1 || { tail -n 20 $(ECO_EQ_CASE)/logs/eco_change.log; exit 1; }

$(ECO_EQ_CASE)/equiv/in/netlist.v: private STAGE = eq_netlist
$(ECO_EQ_CASE)/equiv/in/netlist.v: private RUN = eco_eq_netlist
$(ECO_EQ_CASE)/equiv/in/netlist.v: private STAGE_SCRIPT = flow/eq_netlist.tcl
$(ECO_EQ_CASE)/equiv/in/netlist.v: private B := $(ECO_EQ_CASE)
$(ECO_EQ_CASE)/equiv/in/netlist.v: $(ECO_EQ_CASE)/eco_change.odb
	@mkdir -p $(@D)
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(PNR_RUN) > $(ECO_EQ_CASE)/logs/eq_netlist.log 2>&1

eco-equiv-case: $(ECO_EQ_CASE)/equiv/in/netlist.v $(ECO_EQ)/job.yaml $(ECO_EQ)/in/reference.v
	mkdir -p $(ECO_EQ_CASE)/equiv/out
	cp $(ECO_EQ)/in/reference.v $(ECO_EQ)/in/reference.v.boxes $(ECO_EQ_CASE)/equiv/in/
	rm -rf $(ECO_EQ_CASE)/equiv/in/stages && cp -r $(ECO_EQ)/in/stages $(ECO_EQ_CASE)/equiv/in/
	cp $(ECO_EQ)/job.yaml $(ECO_EQ_CASE)/equiv/
	if (cd $$(realpath $(ECO_EQ_CASE)/equiv) && $(EQUIV_RUN) job.yaml > out/run.log 2>&1); then \
	  echo "equivalence passed a slice with one gate wrong"; exit 1; fi
	grep "NOT-EQUIVALENT" $(ECO_EQ_CASE)/equiv/out/run.log
