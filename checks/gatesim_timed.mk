# Timed gate-level simulation of the routed block, with SDF from each level's routed parasitics

# The netlists, chain reports and bench are those of the zero-delay runs (checks/gatesim.mk).
GATE_TIMED ?= $(BUILD)/checks/gate_timed
GATE_TIMED_IN := $(GATE_TIMED)/in
GATE_TIMED_LAYOUT := $(GATE_TIMED_IN)/layout
GATE_TIMED_TOP_SPEF ?= $(BUILD)/hsw_top/final.spef
GATE_TIMED_SLICE_SPEF ?= $(BUILD)/hsw_slice/final.spef
GATE_TIMED_SLICE_VIEWS ?= $(BUILD)/hsw_slice/views
GATE_TIMED_TOP_CLOCKS ?= constraints/hsw_top/clocks.tcl
GATE_TIMED_CORNERS = slow fast
GATE_TIMED_SLICES = u_slice0 u_slice1 u_slice2 u_slice3
GATE_TIMED_MODELS = $(SRAM_MODEL_FILES) $(SC_MODEL_FILES)
GATE_TIMED_BENCH ?= $(GATE_BENCH)

# runs at both corners, then the bad inputs
GATE_TIMED_RUNS ?= shift bist reset atspeed
GATE_TIMED_BAD ?= shift bist reset inputs atspeed

# The at-speed run must unload what the zero-delay run unloaded. Its pulses may be up to 0.1 ns
# narrower than half a period, since the clock network's rise and fall delays differ: clk_occ[0]
# stays high for 4.319 ns at slow, 0.029 ns short of half the core period.
GATE_TIMED_REFERENCE ?= $(GATE)/atspeed_unload.txt
GATE_TIMED_PLUSARGS_atspeed = +unload_ref=$(abspath $(GATE_TIMED_REFERENCE)) +pulse_tolerance_ns=0.1

# The resets are held with every clock stopped for this long before a run's first edge. Clocks
# that ran from the start met the netlist still settling from X, and flops in reset saw setup
# violations at the first edges.
GATE_TIMED_SETTLE_NS = 200

.PHONY: check-gate-timed check-gate-timed-cases check-gate-timed-shift-case check-gate-timed-bist-case \
  check-gate-timed-reset-case check-gate-timed-inputs-case check-gate-timed-atspeed-case

check-gate-timed: $(foreach run,$(GATE_TIMED_RUNS),$(foreach corner,$(GATE_TIMED_CORNERS),check-gate-timed-$(run)-$(corner)))
	$(MAKE) --no-print-directory check-gate-timed-cases

check-gate-timed-cases: $(foreach case,$(GATE_TIMED_BAD),check-gate-timed-$(case)-case)

# Copies of the netlists, parasitics, slice views and chain reports, taken together so that a layout
# run meanwhile cannot mix two versions. The simulation copies leave out the cells that drive nothing.
GATE_TIMED_INPUTS := $(GATE_TIMED_IN)/hsw_top.v $(GATE_TIMED_IN)/hsw_slice.v $(GATE_TIMED_IN)/chains.txt
GATE_TIMED_VIEW_FILES = $(GATE_TIMED_SLICE_VIEWS)/hsw_slice.lef \
  $(foreach corner,$(GATE_TIMED_CORNERS),$(GATE_TIMED_SLICE_VIEWS)/hsw_slice_$(corner).lib)

$(GATE_TIMED_INPUTS) &: $(GATE_TOP_NETLIST) $(GATE_TIMED_TOP_SPEF) $(GATE_SLICE_NETLIST) $(GATE_TIMED_SLICE_SPEF) \
    $(GATE_TIMED_VIEW_FILES) $(GATE_TOP_CHAINS) $(GATE_SLICE_CHAINS) tb/gate/netlist.py tb/gate/chains.py \
    rtl/hsw_pkg.sv flow/hsw_top.mk
	rm -rf $(GATE_TIMED_IN)
	mkdir -p $(GATE_TIMED_LAYOUT)
	cp -p $(GATE_TOP_NETLIST) $(GATE_TIMED_LAYOUT)/hsw_top.v
	cp -p $(GATE_TIMED_TOP_SPEF) $(GATE_TIMED_LAYOUT)/hsw_top.spef
	cp -p $(GATE_SLICE_NETLIST) $(GATE_TIMED_LAYOUT)/hsw_slice.v
	cp -p $(GATE_TIMED_SLICE_SPEF) $(GATE_TIMED_LAYOUT)/hsw_slice.spef
	cp -p $(GATE_TIMED_VIEW_FILES) $(GATE_TIMED_LAYOUT)/
	cp -p $(GATE_TOP_CHAINS) $(GATE_TIMED_LAYOUT)/top_chains.txt
	cp -p $(GATE_SLICE_CHAINS) $(GATE_TIMED_LAYOUT)/slice_chains.txt
	$(PYTHON) tb/gate/netlist.py --netlist $(GATE_TIMED_LAYOUT)/hsw_slice.v --out $(GATE_TIMED_IN)/hsw_slice.v \
	  --models $(GATE_TIMED_MODELS)
	$(PYTHON) tb/gate/netlist.py --netlist $(GATE_TIMED_LAYOUT)/hsw_top.v --out $(GATE_TIMED_IN)/hsw_top.v \
	  --models $(GATE_TIMED_MODELS) --known hsw_slice
	$(PYTHON) tb/gate/chains.py --top-chains $(GATE_TIMED_LAYOUT)/top_chains.txt \
	  --slice-chains $(GATE_TIMED_LAYOUT)/slice_chains.txt --top-netlist $(GATE_TIMED_LAYOUT)/hsw_top.v \
	  --slice-netlist $(GATE_TIMED_LAYOUT)/hsw_slice.v --top-count $(GATE_TOP_CHAIN_COUNT) \
	  --slice-count $(GATE_SLICE_CHAIN_COUNT) --groups $(call setting_of,hsw_top,CHECK_GROUP_PORTS) \
	  --max-length $(SCAN_MAX_LENGTH) --out $(GATE_TIMED_IN)/chains.txt

# SDF of each level at each corner, in an OpenROAD session of its own with that corner's
# libraries. The top reads the slice as its timing view, so its SDF holds the top's cells and its
# wires up to the slice pins. It also writes each slice instance's boundary (the load on its
# outputs, the slew at its inputs), and each instance's SDF is the slice's, written with that
# boundary.
GATE_TIMED_LEF_hsw_slice = $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)
GATE_TIMED_LEF_hsw_top = $(TECH_LEF) $(SC_LEF) $(GATE_TIMED_LAYOUT)/hsw_slice.lef
GATE_TIMED_LIBERTY_hsw_slice_slow = $(SC_LIB_SLOW) $(SRAM_LIB_SLOW)
GATE_TIMED_LIBERTY_hsw_slice_fast = $(SC_LIB_FAST) $(SRAM_LIB_FAST)
GATE_TIMED_LIBERTY_hsw_top_slow = $(SC_LIB_SLOW) $(GATE_TIMED_LAYOUT)/hsw_slice_slow.lib
GATE_TIMED_LIBERTY_hsw_top_fast = $(SC_LIB_FAST) $(GATE_TIMED_LAYOUT)/hsw_slice_fast.lib
GATE_TIMED_CLOCKS_hsw_top = $(GATE_TIMED_TOP_CLOCKS)
GATE_TIMED_CLOCKS_hsw_slice = tb/gate/slice_clocks.tcl
# The slices' st_ready pins drive no net of the top, so nothing there carries parasitics.
GATE_TIMED_OPEN_DRIVERS_hsw_top = u_slice?/st_ready
GATE_TIMED_OPEN_DRIVERS_hsw_slice =

# $(1) level, $(2) corner, $(3) parasitics, $(4) SDF, $(5) further settings
gate_timed_sdf_run = SDF_LEF="$(GATE_TIMED_LEF_$(1))" SDF_LIBERTY="$(GATE_TIMED_LIBERTY_$(1)_$(2))" \
  SDF_NETLIST=$(GATE_TIMED_LAYOUT)/$(1).v SDF_DESIGN=$(1) SDF_SPEF=$(3) SDF_CLOCKS=$(GATE_TIMED_CLOCKS_$(1)) \
  SDF_OPEN_DRIVERS="$(GATE_TIMED_OPEN_DRIVERS_$(1))" SDF_OUT=$(4) $(5) \
  $(OPENROAD) -no_init -no_splash -threads 1 -exit tb/gate/sdf.tcl

gate_timed_kit_files = $(filter-out $(GATE_TIMED_LAYOUT)/%,$(GATE_TIMED_LEF_$(1)) $(GATE_TIMED_LIBERTY_$(1)_$(2)))
gate_timed_boundaries = $(foreach slice,$(GATE_TIMED_SLICES),$(GATE_TIMED)/sdf/boundary_$(1).$(slice).tcl)

# $(1) corner
define gate_timed_sdf
$(GATE_TIMED)/sdf/hsw_top_$(1).sdf $(call gate_timed_boundaries,$(1)) &: $(GATE_TIMED_INPUTS) tb/gate/sdf.tcl \
    $(GATE_TIMED_CLOCKS_hsw_top) $(SPEED_GRADE) $(call gate_timed_kit_files,hsw_top,$(1))
	@mkdir -p $$(@D)
	$$(call gate_timed_sdf_run,hsw_top,$(1),$(GATE_TIMED_LAYOUT)/hsw_top.spef,$(GATE_TIMED)/sdf/hsw_top_$(1).sdf,\
	  SDF_BOUNDARY_INSTANCES="$(GATE_TIMED_SLICES)" SDF_BOUNDARY_PREFIX=$(GATE_TIMED)/sdf/boundary_$(1)) \
	  > $(GATE_TIMED)/sdf/hsw_top_$(1).log 2>&1 || { tail -n 20 $(GATE_TIMED)/sdf/hsw_top_$(1).log; exit 1; }
	grep "unannotated drivers" $(GATE_TIMED)/sdf/hsw_top_$(1).log
endef
$(foreach corner,$(GATE_TIMED_CORNERS),$(eval $(call gate_timed_sdf,$(corner))))

# $(1) corner, $(2) slice instance
define gate_timed_slice_sdf
$(GATE_TIMED)/sdf/hsw_slice_$(1).$(2).sdf: $(GATE_TIMED)/sdf/boundary_$(1).$(2).tcl $(GATE_TIMED_INPUTS) tb/gate/sdf.tcl \
    $(GATE_TIMED_CLOCKS_hsw_slice) $(SPEED_GRADE) $(call gate_timed_kit_files,hsw_slice,$(1))
	$$(call gate_timed_sdf_run,hsw_slice,$(1),$(GATE_TIMED_LAYOUT)/hsw_slice.spef,$$@,SDF_BOUNDARY=$$<) \
	  > $$(@:.sdf=.log) 2>&1 || { tail -n 20 $$(@:.sdf=.log); exit 1; }
	grep "unannotated drivers" $$(@:.sdf=.log)
endef
$(foreach corner,$(GATE_TIMED_CORNERS),$(foreach slice,$(GATE_TIMED_SLICES),\
  $(eval $(call gate_timed_slice_sdf,$(corner),$(slice)))))

# The SDF fitted to the simulation netlists and the kit's models (tb/gate/sdf_prepare.py): the top
# without the slices' view cells, its wires into the slice pins moved into each instance's SDF, the
# SRAM's read arcs given to its BIST clocks, and the first stages of the synchronizers without
# their D checks.
GATE_TIMED_SRAM_PREPARE = --clock-copy $(SRAM):A_CLK:A_BIST_CLK $(SRAM):B_CLK:B_BIST_CLK --reference-cond $(SRAM) \
  --drop-checks '$(SRAM):^[AB]_(BIST_)?BM\['
GATE_TIMED_SYNC_FIRST = $(foreach pattern,$(sort $(call setting_of,hsw_top,SCAN_SYNC_FIRST) \
  $(call setting_of,hsw_slice,SCAN_SYNC_FIRST)),'$(pattern)')

# $(1) corner
define gate_timed_prepare
$(GATE_TIMED)/sim/hsw_top_$(1).sdf $(GATE_TIMED)/sim/slice_wires_$(1).tsv &: $(GATE_TIMED)/sdf/hsw_top_$(1).sdf \
    tb/gate/sdf_prepare.py
	@mkdir -p $$(@D)
	$(PYTHON) tb/gate/sdf_prepare.py --sdf $$< --layout-netlist $(GATE_TIMED_LAYOUT)/hsw_top.v \
	  --netlist $(GATE_TIMED_IN)/hsw_top.v --drop-cell hsw_slice --expect-dropped 4 \
	  --moved-wires $(GATE_TIMED)/sim/slice_wires_$(1).tsv --sync-first $(GATE_TIMED_SYNC_FIRST) \
	  --out $(GATE_TIMED)/sim/hsw_top_$(1).sdf

$(foreach slice,$(GATE_TIMED_SLICES),$(GATE_TIMED)/sim/hsw_slice_$(1).$(slice).sdf) &: \
    $(foreach slice,$(GATE_TIMED_SLICES),$(GATE_TIMED)/sdf/hsw_slice_$(1).$(slice).sdf) \
    $(GATE_TIMED)/sim/slice_wires_$(1).tsv tb/gate/sdf_prepare.py
	for slice in $(GATE_TIMED_SLICES); do \
	  $(PYTHON) tb/gate/sdf_prepare.py --sdf $(GATE_TIMED)/sdf/hsw_slice_$(1).$$$$slice.sdf \
	    --layout-netlist $(GATE_TIMED_LAYOUT)/hsw_slice.v \
	    --netlist $(GATE_TIMED_IN)/hsw_slice.v $(GATE_TIMED_SRAM_PREPARE) --sync-first $(GATE_TIMED_SYNC_FIRST) \
	    --port-wires $(GATE_TIMED)/sim/slice_wires_$(1).tsv --instance $$$$slice \
	    --out $(GATE_TIMED)/sim/hsw_slice_$(1).$$$$slice.sdf; \
	done
endef
$(foreach corner,$(GATE_TIMED_CORNERS),$(eval $(call gate_timed_prepare,$(corner))))

gate_timed_sdf_files = $(GATE_TIMED)/sim/hsw_top_$(1).sdf \
  $(foreach slice,$(GATE_TIMED_SLICES),$(GATE_TIMED)/sim/hsw_slice_$(1).$(slice).sdf)

$(GATE_TIMED)/files.f: $(GATE_TIMED_INPUTS) $(GATE_TIMED_BENCH) $(SPEED_GRADE)
	{ echo $(GATE_DEFINES); for file in $(GATE_TIMED_MODELS) $(abspath $(GATE_TIMED_IN)/hsw_slice.v $(GATE_TIMED_IN)/hsw_top.v \
	  $(GATE_TIMED_BENCH)); do echo $$file; done; } > $@

# One timed run, judged on the bench's verdict and on the SDF annotation and timing checks.
# $(1) folder, $(2) file list, $(3) run, $(4) corner, $(5) top SDF, $(6) slice SDF stem,
# $(7) further top modules
gate_timed_verdict = { status=0; \
  (cd $(1) && $(call GATE_TIMED_RUN,$(2),$(4),$(5),$(6),$(3)_$(4).tchk,+test=$(3) \
    +chains=$(abspath $(GATE_TIMED_IN))/chains.txt +settle_ns=$(GATE_TIMED_SETTLE_NS) $(GATE_TIMED_PLUSARGS_$(3)),$(7))) \
    > $(1)/$(3)_$(4).log 2>&1 || status=1; \
  grep -E "^GATE|^BIST|^STATUS|^control|^capture|^atspeed|^SRAM|rror" $(1)/$(3)_$(4).log | sed -n 1,40p || true; \
  $(call GATE_TIMED_JUDGE,$(1)/$(3)_$(4).log,$(1)/$(3)_$(4).tchk) || status=1; \
  grep -q "^GATE PASS $(3)$$" $(1)/$(3)_$(4).log || status=1; \
  $(if $(filter atspeed,$(3)),grep -q "^atspeed: 0 unload bits differ from " $(1)/$(3)_$(4).log || status=1;) \
  [ $$status = 0 ]; }

# $(1) run, $(2) corner
define gate_timed_check
.PHONY: check-gate-timed-$(1)-$(2)
check-gate-timed-$(1)-$(2): $(GATE_TIMED)/files.f $(call gate_timed_sdf_files,$(2)) $(if $(filter atspeed,$(1)),$(GATE_TIMED_REFERENCE))
	@start=$$$$(date +%s); \
	$$(call gate_timed_verdict,$(GATE_TIMED),files.f,$(1),$(2),sim/hsw_top_$(2).sdf,sim/hsw_slice_$(2)) \
	  || { echo "check-gate-timed-$(1)-$(2) failed ($(GATE_TIMED)/$(1)_$(2).log)"; exit 1; }; \
	echo "check-gate-timed-$(1)-$(2) passed in $$$$(( $$$$(date +%s) - start )) s"
endef
$(eval $(call gate_timed_check,shift,slow))
$(eval $(call gate_timed_check,shift,fast))
$(eval $(call gate_timed_check,bist,slow))
$(eval $(call gate_timed_check,bist,fast))
$(eval $(call gate_timed_check,reset,slow))
$(eval $(call gate_timed_check,reset,fast))
$(eval $(call gate_timed_check,atspeed,slow))
$(eval $(call gate_timed_check,atspeed,fast))

# Each timed check once on a bad input, passing only where the check fails as expected: a scan flop
# of u_slice2 whose scan input must be held 5 ns after its clock, a read data bit of
# u_slice1.u_sram_main.u_ram held at 1, and the fr_valid flop of u_slice2 taking 100 ns to reset.
GATE_TIMED_CASES := $(GATE_TIMED)/cases

# $(1) case, $(2) instance whose SDF is broken
define gate_timed_sdf_case
$(GATE_TIMED_CASES)/$(1)/case.txt: $(call gate_timed_sdf_files,slow) tests/cases/gate_timed_bad_sdf.py
	rm -rf $$(@D) && mkdir -p $$(@D)
	for slice in $(GATE_TIMED_SLICES); do cp $(GATE_TIMED)/sim/hsw_slice_slow.$$$$slice.sdf $$(@D)/; done
	$(PYTHON) tests/cases/gate_timed_bad_sdf.py --case $(1) --sdf $(GATE_TIMED)/sim/hsw_slice_slow.$(2).sdf \
	  --slice-chains $(GATE_TIMED_LAYOUT)/slice_chains.txt --out $$(@D)/hsw_slice_slow.$(2).sdf | tee $$@
endef
$(eval $(call gate_timed_sdf_case,long_hold,u_slice2))
$(eval $(call gate_timed_sdf_case,slow_reset,u_slice2))

# $(1) case folder, $(2) file list, $(3) run, $(4) slice SDF stem, $(5) further top modules
GATE_TIMED_TOP_SLOW_SDF = $(abspath $(GATE_TIMED))/sim/hsw_top_slow.sdf
gate_timed_case_run = if $(call gate_timed_verdict,$(1),$(2),$(3),slow,$(GATE_TIMED_TOP_SLOW_SDF),$(4),$(5)) \
  > $(1)/verdict.log 2>&1; then cat $(1)/verdict.log; echo "the timed $(3) run passed its bad input"; exit 1; fi; \
  cat $(1)/verdict.log

check-gate-timed-shift-case: $(GATE_TIMED_CASES)/long_hold/case.txt $(GATE_TIMED)/files.f
	$(call gate_timed_case_run,$(GATE_TIMED_CASES)/long_hold,$(abspath $(GATE_TIMED))/files.f,shift,hsw_slice_slow,)
	flop=$$(sed -n 's/^long_hold: \([^ ]*\) .*/\1/p' $(GATE_TIMED_CASES)/long_hold/case.txt); \
	  grep -F "TIMED FAIL: violation: " $(GATE_TIMED_CASES)/long_hold/verdict.log | grep -F ".u_slice2.$$flop	sg13g2_sdfrbpq_1	\$$hold"
	grep -q "GATE FAIL shift: scan_out.40. never gives back the pattern of scan_in.40." $(GATE_TIMED_CASES)/long_hold/verdict.log
	! grep "GATE FAIL shift: scan_out" $(GATE_TIMED_CASES)/long_hold/verdict.log | grep -v "scan_out.40."

check-gate-timed-reset-case: $(GATE_TIMED_CASES)/slow_reset/case.txt $(GATE_TIMED)/files.f
	$(call gate_timed_case_run,$(GATE_TIMED_CASES)/slow_reset,$(abspath $(GATE_TIMED))/files.f,reset,hsw_slice_slow,)
	grep -q "GATE FAIL reset: fr_valid.2. is x in reset, before any clock edge" $(GATE_TIMED_CASES)/slow_reset/verdict.log
	! grep "GATE FAIL reset: fr_valid.[013]" $(GATE_TIMED_CASES)/slow_reset/verdict.log

GATE_TIMED_SLICE_SLOW_STEM = $(abspath $(GATE_TIMED))/sim/hsw_slice_slow

$(GATE_TIMED_CASES)/stuck_bit/files.f: $(GATE_TIMED)/files.f tests/cases/gate_timed_stuck_bit.sv
	rm -rf $(@D) && mkdir -p $(@D)
	{ cat $<; echo $(abspath tests/cases/gate_timed_stuck_bit.sv); } > $@

check-gate-timed-bist-case: $(GATE_TIMED_CASES)/stuck_bit/files.f $(call gate_timed_sdf_files,slow)
	$(call gate_timed_case_run,$(GATE_TIMED_CASES)/stuck_bit,files.f,bist,$(GATE_TIMED_SLICE_SLOW_STEM),gate_timed_stuck_bit)
	grep -q "GATE FAIL bist: BIST failure of u_slice1.u_sram_main.u_ram (fail bit 2)" $(GATE_TIMED_CASES)/stuck_bit/verdict.log
	! grep "GATE FAIL bist: BIST failure of" $(GATE_TIMED_CASES)/stuck_bit/verdict.log | grep -v u_slice1.u_sram_main

# The steps before the runs, once on bad inputs: the slice's parasitics without one net, the
# preparation given the top's SDF for the slice's netlist, and a run given the slice's SDF as
# written, whose conditioned SRAM checks the simulator cannot place.
GATE_TIMED_INPUTS_CASE := $(GATE_TIMED_CASES)/inputs
GATE_TIMED_OPEN_NET := $(GATE_TIMED_INPUTS_CASE)/open_net
check-gate-timed-inputs-case: $(GATE_TIMED)/files.f $(call gate_timed_sdf_files,slow) \
    $(GATE_TIMED)/sdf/hsw_slice_slow.u_slice0.sdf tests/cases/gate_timed_bad_sdf.py
	rm -rf $(GATE_TIMED_INPUTS_CASE) && mkdir -p $(GATE_TIMED_INPUTS_CASE)
	$(PYTHON) tests/cases/gate_timed_bad_sdf.py --case open_net --spef $(GATE_TIMED_LAYOUT)/hsw_slice.spef \
	  --out $(GATE_TIMED_OPEN_NET).spef
	if $(call gate_timed_sdf_run,hsw_slice,slow,$(GATE_TIMED_OPEN_NET).spef,$(GATE_TIMED_OPEN_NET).sdf) \
	    > $(GATE_TIMED_OPEN_NET).log 2>&1; then echo "the SDF step passed a net without parasitics"; exit 1; fi
	grep "1 drivers without parasitics" $(GATE_TIMED_OPEN_NET).log
	if $(PYTHON) tb/gate/sdf_prepare.py --sdf $(GATE_TIMED)/sdf/hsw_top_slow.sdf \
	    --layout-netlist $(GATE_TIMED_LAYOUT)/hsw_slice.v --netlist $(GATE_TIMED_IN)/hsw_slice.v \
	    --out $(GATE_TIMED_INPUTS_CASE)/mixed.sdf > $(GATE_TIMED_INPUTS_CASE)/mixed.log 2>&1; then \
	  echo "the SDF preparation passed the top's SDF for the slice"; exit 1; fi
	grep "names of .* are not in" $(GATE_TIMED_INPUTS_CASE)/mixed.log
	for slice in $(GATE_TIMED_SLICES); do \
	  ln -sf $(abspath $(GATE_TIMED))/sim/hsw_slice_slow.$$slice.sdf $(GATE_TIMED_INPUTS_CASE)/hsw_slice_slow.$$slice.sdf; done
	ln -sf $(abspath $(GATE_TIMED))/sdf/hsw_slice_slow.u_slice0.sdf $(GATE_TIMED_INPUTS_CASE)/hsw_slice_slow.u_slice0.sdf
	$(call gate_timed_case_run,$(GATE_TIMED_INPUTS_CASE),$(abspath $(GATE_TIMED))/files.f,reset,hsw_slice_slow,)
	grep -q "TIMED FAIL: not every entry applied: .*scope hsw_gate_tb.dut.u_slice0" $(GATE_TIMED_INPUTS_CASE)/verdict.log

# The at-speed run once with the wire from one scan flop of u_slice2 to the D of another made 10 ns
# longer, past the core period, chosen so that exactly one unload bit must differ from the reference
GATE_TIMED_LATE_PATH := $(GATE_TIMED_CASES)/late_path
GATE_TIMED_U_SLICE2_PORT := $(shell sed -n 's/^export CHECK_GROUP_PORTS *=.* u_slice2 \([0-9]*\).*/\1/p' flow/hsw_top.mk)

$(GATE_TIMED_LATE_PATH)/case.txt: $(call gate_timed_sdf_files,slow) $(GATE_TIMED_REFERENCE) tests/cases/gate_timed_late_path.py
	rm -rf $(@D) && mkdir -p $(@D)
	for slice in $(GATE_TIMED_SLICES); do cp $(GATE_TIMED)/sim/hsw_slice_slow.$$slice.sdf $(@D)/; done
	$(PYTHON) tests/cases/gate_timed_late_path.py --sdf $(GATE_TIMED)/sim/hsw_slice_slow.u_slice2.sdf \
	  --slice-chains $(GATE_TIMED_LAYOUT)/slice_chains.txt --chains $(GATE_TIMED_IN)/chains.txt \
	  --reference $(GATE_TIMED_REFERENCE) --first-port $(GATE_TIMED_U_SLICE2_PORT) \
	  --out $(@D)/hsw_slice_slow.u_slice2.sdf | tee $@

check-gate-timed-atspeed-case: $(GATE_TIMED_LATE_PATH)/case.txt $(GATE_TIMED)/files.f $(GATE_TIMED_REFERENCE)
	$(call gate_timed_case_run,$(GATE_TIMED_LATE_PATH),$(abspath $(GATE_TIMED))/files.f,atspeed,hsw_slice_slow,)
	expected="$$(sed -n 's/^late_path: expect: //p' $<)"; test -n "$$expected"; \
	  grep -F "$$expected" $(GATE_TIMED_LATE_PATH)/verdict.log; \
	  ! grep "^GATE FAIL atspeed: scan_out" $(GATE_TIMED_LATE_PATH)/verdict.log | grep -v -F "$$expected"
	grep "^atspeed: 1 unload bits differ" $(GATE_TIMED_LATE_PATH)/verdict.log
