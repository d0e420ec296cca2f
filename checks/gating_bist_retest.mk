# Memory BIST run twice on the release 1.2 RTL, from an own bench that drives hsw_top's TAP.
# In the first run one read data bit of slice 2's main buffer (port B, bit 5) is held at 0, and
# MBIST_STATUS must show exactly that macro failed. The second run is clean and must show all eight
# macros passed, and in each run every slice's collar must take the clear and the hold. This
# shows that the collar's command gate opens for the clear at the start of a run, so a failure
# does not survive into the next run. The check does not cover a fault on port A alone, on the
# diversity buffers, or in the collar's compare, a run started while traffic flows (the sign-off
# bench's BIST run does that once), or a start while a run is under way.
# The case target runs the bench on a copy of rtl/ whose command gate opens on the registered hold
# alone, and must see the collars take no clear and no hold.

GATING_RETEST := $(BUILD)/checks/gating_bist_retest
GATING_RETEST_JOBS ?= 6
GATING_RETEST_TIMEOUT ?= 120
GATING_RETEST_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# the folder that holds the rtl/ that the bench reads and the case patches; another release names its
# patched copy here
GATING_RETEST_ROOT ?= .
GATING_RETEST_PERIOD = $(CORE_PERIOD)
GATING_RETEST_BENCH := checks/gating_bist_retest.sv
GATING_RETEST_CASE := tests/cases/gating_collar_hold_only.patch
GATING_RETEST_RESULT := ^BIST RETEST run [12]: MBIST_STATUS [0-9a-f]\{3\} after [0-9]* cycles$$

.PHONY: check-gating-bist-retest check-gating-bist-retest-case

check-gating-bist-retest: $(GATING_RETEST)/rtl/sim
	$(call gating_retest_run,$(GATING_RETEST)/rtl)
	test $$(grep -c "$(GATING_RETEST_RESULT)" $(GATING_RETEST)/rtl/run.log) -eq 2 \
	  || { echo "the BIST runs did not both complete ($(GATING_RETEST)/rtl/run.log)"; exit 1; }
	! grep -v "^BIST RETEST \(run [12]: .*\|PASS\)$$" $(GATING_RETEST)/rtl/run.log | grep "^BIST RETEST"
	grep "^BIST RETEST run 1: slice 2 u_sram_main failed, the others passed$$" $(GATING_RETEST)/rtl/run.log
	grep "^BIST RETEST run 2: all eight macros passed$$" $(GATING_RETEST)/rtl/run.log
	grep -q "^BIST RETEST PASS$$" $(GATING_RETEST)/rtl/run.log
	! grep -q "BIST RETEST FAIL" $(GATING_RETEST)/rtl/run.log
	grep "^BIST RETEST" $(GATING_RETEST)/rtl/run.log

# The bench must fail, and because the collars took no command: no clear and no hold in either
# run, and the stuck bit unseen in the first.
check-gating-bist-retest-case: $(GATING_RETEST)/case/sim
	$(call gating_retest_run,$(GATING_RETEST)/case)
	if grep -q "^BIST RETEST PASS$$" $(GATING_RETEST)/case/run.log; then \
	  echo "the retest bench passed a collar whose command gate ignores the incoming commands"; exit 1; fi
	test $$(grep -c "^BIST RETEST FAIL run [12]: slice [0-3]: the collar took no clear " $(GATING_RETEST)/case/run.log) -eq 8
	test $$(grep -c "^BIST RETEST FAIL run [12]: slice [0-3]: the collar never held " $(GATING_RETEST)/case/run.log) -eq 8
	grep "^BIST RETEST FAIL run 1: slice 2 u_sram_main reported passed, expected failed " $(GATING_RETEST)/case/run.log
	grep "^BIST RETEST FAIL: [0-9]* problems$$" $(GATING_RETEST)/case/run.log

$(GATING_RETEST)/rtl/sim: $(addprefix $(GATING_RETEST_ROOT)/,$(GATING_RETEST_RTL))
	$(call gating_retest_build,$(addprefix $(GATING_RETEST_ROOT)/,$(GATING_RETEST_RTL)))

$(GATING_RETEST)/case/sim: $(addprefix $(GATING_RETEST_ROOT)/,$(GATING_RETEST_RTL)) $(GATING_RETEST_CASE)
	rm -rf $(@D)/src
	mkdir -p $(@D)/src
	cp -r $(GATING_RETEST_ROOT)/rtl $(@D)/src/
	patch -s -d $(@D)/src -p1 < $(GATING_RETEST_CASE)
	$(call gating_retest_build,$(addprefix $(@D)/src/,$(GATING_RETEST_RTL)))

$(GATING_RETEST)/rtl/sim $(GATING_RETEST)/case/sim: $(GATING_RETEST_BENCH) $(SRAM_MODEL_FILES) $(SC_MODEL_FILES) \
  checks/gating_bist_retest.mk $(SPEED_GRADE)

# $(1) RTL files
define gating_retest_build
	rm -rf $(@D)/obj $@
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -DCORE_PERIOD_NS=$(GATING_RETEST_PERIOD) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT \
	  -j $(GATING_RETEST_JOBS) --build-jobs $(GATING_RETEST_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  --top-module gating_bist_retest -Mdir $(@D)/obj -o ../sim \
	  $(SRAM_MODEL_FILES) $(SC_MODEL_FILES) $(1) $(GATING_RETEST_BENCH) > $(@D)/build.log 2>&1 \
	  || { grep -E "%Error|error:" $(@D)/build.log | head -n 20; echo "bench build failed ($(@D)/build.log)"; exit 1; }
	test -x $@
endef

# A time-out or crash fails here, before the log is read.
# $(1) build folder
define gating_retest_run
	timeout $(GATING_RETEST_TIMEOUT) $(1)/sim +period_ns=$(GATING_RETEST_PERIOD) > $(1)/run.log 2>&1 \
	  || { tail -n 5 $(1)/run.log; echo "the retest bench did not finish cleanly ($(1)/run.log)"; exit 1; }
endef
