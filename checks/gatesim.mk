# Gate-level simulation of the routed block with the kit's cell and SRAM models

# Every input and the work folder can be given on the command line. Such names must match none
# of the layout stages' setting patterns, whose stamps would take them in.
GATE ?= $(BUILD)/checks/gate
GATE_TOP_NETLIST ?= $(BUILD)/hsw_top/final.v
GATE_SLICE_NETLIST ?= $(BUILD)/hsw_slice/final.v
GATE_TOP_CHAINS ?= $(BUILD)/hsw_top/reports/scan_chains.txt
GATE_SLICE_CHAINS ?= $(BUILD)/hsw_slice/reports/scan_chains.txt
GATE_MODELS = $(SRAM_MODEL_FILES) $(SC_MODEL_FILES)
GATE_BENCH ?= tb/gate/hsw_gate_tb.sv

# runs of the bench, then the bad inputs
GATE_RUNS ?= shift capture bist reset atspeed
GATE_BAD ?= inputs shift capture bist reset atspeed sram-idle

.PHONY: check-gate gate-activity check-gate-atspeed \
  $(foreach run,shift capture bist reset,check-gate-$(run)) \
  $(foreach case,inputs shift capture bist reset atspeed sram-idle,check-gate-$(case)-case)

check-gate: $(foreach run,$(GATE_RUNS),check-gate-$(run))
	$(MAKE) --no-print-directory $(foreach case,$(GATE_BAD),check-gate-$(case)-case)

# Copies of the netlists and chain reports, so that a layout run that rewrites them meanwhile
# cannot mix two versions. The copies leave out the cells that drive nothing (fill, decap,
# antenna), and the copy step stops on a cell that has no model.
GATE_IN := $(GATE)/in
GATE_INPUTS := $(GATE_IN)/hsw_top.v $(GATE_IN)/hsw_slice.v $(GATE_IN)/chains.txt
GATE_TOP_CHAIN_COUNT := $(shell sed -n 's/.*TOP_CHAINS *= *\([0-9]*\).*/\1/p' rtl/hsw_pkg.sv)
GATE_SLICE_CHAIN_COUNT := $(shell sed -n 's/.*SLICE_CHAINS *= *\([0-9]*\).*/\1/p' rtl/hsw_pkg.sv)

$(GATE_INPUTS) &: $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST) $(GATE_TOP_CHAINS) $(GATE_SLICE_CHAINS) \
    tb/gate/netlist.py tb/gate/chains.py rtl/hsw_pkg.sv flow/hsw_top.mk
	rm -rf $(GATE_IN)
	mkdir -p $(GATE_IN)/layout
	cp -p $(GATE_TOP_NETLIST) $(GATE_IN)/layout/hsw_top.v
	cp -p $(GATE_SLICE_NETLIST) $(GATE_IN)/layout/hsw_slice.v
	cp -p $(GATE_TOP_CHAINS) $(GATE_IN)/layout/top_chains.txt
	cp -p $(GATE_SLICE_CHAINS) $(GATE_IN)/layout/slice_chains.txt
	$(PYTHON) tb/gate/netlist.py --netlist $(GATE_IN)/layout/hsw_slice.v --out $(GATE_IN)/hsw_slice.v \
	  --models $(GATE_MODELS)
	$(PYTHON) tb/gate/netlist.py --netlist $(GATE_IN)/layout/hsw_top.v --out $(GATE_IN)/hsw_top.v \
	  --models $(GATE_MODELS) --known hsw_slice
	$(PYTHON) tb/gate/chains.py --top-chains $(GATE_IN)/layout/top_chains.txt \
	  --slice-chains $(GATE_IN)/layout/slice_chains.txt --top-netlist $(GATE_IN)/layout/hsw_top.v \
	  --slice-netlist $(GATE_IN)/layout/hsw_slice.v --top-count $(GATE_TOP_CHAIN_COUNT) \
	  --slice-count $(GATE_SLICE_CHAIN_COUNT) --groups $(call setting_of,hsw_top,CHECK_GROUP_PORTS) \
	  --max-length $(SCAN_MAX_LENGTH) --out $(GATE_IN)/chains.txt

# The bench takes the core clock's period from the speed grade.
GATE_DEFINES = +define+CORE_PERIOD_NS=$(CORE_PERIOD)

$(GATE)/files.f: $(GATE_INPUTS) $(GATE_BENCH) $(SPEED_GRADE)
	{ echo $(GATE_DEFINES); for file in $(GATE_MODELS) $(abspath $(GATE_IN)/hsw_slice.v $(GATE_IN)/hsw_top.v $(GATE_BENCH)); do \
	  echo $$file; done; } > $@

# The bench ends each run with GATE PASS or GATE FAIL and exits with an error on a fault.
# $(1) run, $(2) further plusargs
gate_run = cd $(GATE) && $(call GATE_SIM_RUN,files.f,+test=$(1) +chains=in/chains.txt $(2)) > $(1).log 2>&1 \
  || { grep -E "^GATE|rror" $(GATE)/$(1).log | head -n 40; echo "check-gate-$(1) failed ($(GATE)/$(1).log)"; exit 1; }
gate_verdict = grep -q "^GATE PASS $(1)$$" $(GATE)/$(1).log; \
  grep -E "^ *[0-9]+ +[0-9]+ +[0-9]+ +[0-9]+ +[0-9-]+$$|^capture|^BIST|^STATUS|^control|^SRAM|^atspeed|^GATE" $(GATE)/$(1).log

# $(1) run
define gate_check
check-gate-$(1): $(GATE)/files.f
	$$(call gate_run,$(1),)
	$$(call gate_verdict,$(1))
endef
$(foreach run,shift capture bist reset,$(eval $(call gate_check,$(run))))

# At-speed capture: every chain loaded, the clock controller's two pulses, every chain unloaded. The
# unload in zero delay is the reference that the timed runs must give back bit for bit.
check-gate-atspeed: $(GATE)/atspeed_unload.txt

$(GATE)/atspeed_unload.txt: $(GATE)/files.f
	rm -f $@
	$(call gate_run,atspeed,+unload=atspeed_unload.txt)
	$(call gate_verdict,atspeed)
	test -s $@

# Broken copies, one per check: a chain cut short and two swapped at the top, the core pulse gate
# of the clock controller held open and two of its test clocks swapped, one SRAM data bit stuck,
# one fr_valid flop without reset, and the slice's SRAM enables freed of test_mode.
# $(1) case
define gate_case
$(GATE)/cases/$(1)/files.f: $(GATE_INPUTS) tests/cases/gate_bad_netlist.py $(SPEED_GRADE)
	rm -rf $$(@D)
	$(PYTHON) tests/cases/gate_bad_netlist.py --case $(1) --top $(GATE_IN)/hsw_top.v --slice $(GATE_IN)/hsw_slice.v \
	  --slice-chains $(GATE_IN)/layout/slice_chains.txt --out $$(@D)
	{ echo $(GATE_DEFINES); for file in $(GATE_MODELS) $$(abspath $$(@D))/hsw_slice.v $$(abspath $$(@D))/hsw_slice_case.v \
	  $$(abspath $$(@D))/hsw_top.v $(abspath $(GATE_BENCH)); do echo $$$$file; done; } > $$@
endef
$(foreach case,broken_chain broken_occ stuck_bit open_reset free_enables,$(eval $(call gate_case,$(case))))

# $(1) run, $(2) case; the run must fail, and its log then decides
gate_case_run = if (cd $(GATE)/cases/$(2) && $(call GATE_SIM_RUN,files.f,+test=$(1) +chains=../../in/chains.txt)) \
  > $(GATE)/cases/$(2)/$(1).log 2>&1; then echo "check-gate-$(1) passed the broken copy $(2)"; exit 1; fi

check-gate-shift-case: $(GATE)/cases/broken_chain/files.f $(GATE_BENCH)
	$(call gate_case_run,shift,broken_chain)
	grep -q "GATE FAIL shift: scan_out.22. never gives back the pattern of scan_in.22." $(GATE)/cases/broken_chain/shift.log
	grep -q "GATE FAIL shift: scan_out.23. never gives back the pattern of scan_in.23." $(GATE)/cases/broken_chain/shift.log
	grep -q "GATE FAIL shift: chain at scan_in.40. measures [0-9]* flops, the stitching report has" \
	  $(GATE)/cases/broken_chain/shift.log
	grep "^GATE FAIL" $(GATE)/cases/broken_chain/shift.log

check-gate-capture-case: $(GATE)/cases/broken_occ/files.f $(GATE_BENCH)
	$(call gate_case_run,capture,broken_occ)
	grep -q "GATE FAIL capture: capture 1: clk_occ.4. gave [0-9]* pulses, expected 2" $(GATE)/cases/broken_occ/capture.log
	grep -q "GATE FAIL capture: shift: clock controller outputs" $(GATE)/cases/broken_occ/capture.log
	grep "^GATE FAIL" $(GATE)/cases/broken_occ/capture.log

check-gate-bist-case: $(GATE)/cases/stuck_bit/files.f $(GATE_BENCH)
	$(call gate_case_run,bist,stuck_bit)
	grep -q "GATE FAIL bist: BIST failure of u_slice2.u_sram_div.u_ram (fail bit 5)" $(GATE)/cases/stuck_bit/bist.log
	! grep "GATE FAIL bist: BIST failure of" $(GATE)/cases/stuck_bit/bist.log | grep -v u_slice2.u_sram_div
	grep "^GATE FAIL\|^BIST" $(GATE)/cases/stuck_bit/bist.log

check-gate-reset-case: $(GATE)/cases/open_reset/files.f $(GATE_BENCH)
	$(call gate_case_run,reset,open_reset)
	grep -q "GATE FAIL reset: fr_valid.2. is x in reset, before any clock edge" $(GATE)/cases/open_reset/reset.log
	grep "^GATE FAIL" $(GATE)/cases/open_reset/reset.log

check-gate-atspeed-case: $(GATE)/cases/broken_occ/files.f $(GATE_BENCH)
	$(call gate_case_run,atspeed,broken_occ)
	grep -q "GATE FAIL atspeed: capture 1: clk_occ.4. gave [0-9]* pulses, expected 2" $(GATE)/cases/broken_occ/atspeed.log
	grep "^GATE FAIL" $(GATE)/cases/broken_occ/atspeed.log

# The SRAM enable check, once on netlists whose SRAM enables follow the shifted state: each input
# from test_mode's buffer tree to the gates in front of the enable pins tied to its value outside
# test mode (tests/cases/gate_bad_netlist.py, case free_enables). Every one of the 32 enable pins
# must be named.
GATE_SRAM_IDLE_PIN = GATE FAIL shift: SRAM enable u_slice[0-3]\.u_sram_(main|div)\.u_ram\.[AB]_(BIST_)?MEN rose

check-gate-sram-idle-case: $(GATE)/cases/free_enables/files.f $(GATE_BENCH)
	$(call gate_case_run,shift,free_enables)
	grep -E "^GATE FAIL|^SRAM" $(GATE)/cases/free_enables/shift.log
	test "$$(grep -E "$(GATE_SRAM_IDLE_PIN)" $(GATE)/cases/free_enables/shift.log | cut -d' ' -f6 | sort -u | wc -l)" = 32

# The copy step, once on a slice netlist with a cell that has no model and a chain report that
# misses one of its flops
GATE_INPUTS_CASE := $(GATE)/cases/unknown_cell
check-gate-inputs-case: $(GATE_INPUTS) tests/cases/gate_bad_netlist.py
	rm -rf $(GATE_INPUTS_CASE)
	$(PYTHON) tests/cases/gate_bad_netlist.py --case unknown_cell --top $(GATE_IN)/layout/hsw_top.v \
	  --slice $(GATE_IN)/layout/hsw_slice.v --slice-chains $(GATE_IN)/layout/slice_chains.txt --out $(GATE_INPUTS_CASE)
	if $(PYTHON) tb/gate/netlist.py --netlist $(GATE_INPUTS_CASE)/hsw_slice.v --out $(GATE_INPUTS_CASE)/copy.v \
	    --models $(GATE_MODELS) > $(GATE_INPUTS_CASE)/netlist.log 2>&1; then \
	  echo "the copy step passed a cell without a model"; exit 1; fi
	grep "no model for sg13g2_inv_unknown" $(GATE_INPUTS_CASE)/netlist.log
	if $(PYTHON) tb/gate/chains.py --top-chains $(GATE_IN)/layout/top_chains.txt \
	    --slice-chains $(GATE_INPUTS_CASE)/slice_chains.txt --top-netlist $(GATE_IN)/layout/hsw_top.v \
	    --slice-netlist $(GATE_IN)/layout/hsw_slice.v --top-count $(GATE_TOP_CHAIN_COUNT) \
	    --slice-count $(GATE_SLICE_CHAIN_COUNT) --groups $(call setting_of,hsw_top,CHECK_GROUP_PORTS) \
	    --max-length $(SCAN_MAX_LENGTH) --out $(GATE_INPUTS_CASE)/chains.txt > $(GATE_INPUTS_CASE)/chains.log 2>&1; then \
	  echo "the chain table passed a report short of one flop"; exit 1; fi
	grep "slice: chains hold [0-9]* flops, the netlist has [0-9]* scan flops" $(GATE_INPUTS_CASE)/chains.log

# Switching activity for the IR analysis: 200 shift periods of the whole block after 220 that
# load every chain, all nets of the top and the four slices.
gate-activity: $(GATE)/shift_activity.vcd

$(GATE)/shift_activity.vcd: $(GATE)/files.f
	cd $(GATE) && $(call GATE_SIM_RUN,files.f,+test=shift +chains=in/chains.txt +periods=420 +vcd_from=220 \
	  +vcd=shift_activity.vcd) > activity.log 2>&1
	grep -q "^GATE PASS shift$$" $(GATE)/activity.log
	test -s $@
	{ echo "Shift activity of the whole block, written by make gate-activity (checks/gatesim.mk)"; \
	  echo "File: $(abspath $@), $$(du -m $@ | cut -f1) MB, time unit 1 ps"; \
	  echo "Scope: hsw_gate_tb.dut is hsw_top (hsw_gate_tb/dut with a / separator); the slices are"; \
	  echo "hsw_gate_tb.dut.u_slice0 to u_slice3. Only the nets of these five scopes are dumped."; \
	  grep "^VCD" $(GATE)/activity.log; \
	  echo "The window holds 200 shift periods of 50 ns after 220 that loaded all 61 chains with"; \
	  echo "pseudo-random bits. Zero-delay simulation, so glitches are not counted."; \
	  echo "Top netlist: $(GATE_TOP_NETLIST), $$(date -u -r $(GATE_IN)/layout/hsw_top.v '+%F %T UTC')"; \
	  echo "Slice netlist: $(GATE_SLICE_NETLIST), $$(date -u -r $(GATE_IN)/layout/hsw_slice.v '+%F %T UTC')"; \
	} > $(GATE)/ACTIVITY_README.txt
	cat $(GATE)/ACTIVITY_README.txt
