# Clock gates of release 1.2 against release 1.1, in lockstep inside every bench run.
# Each gated unit (correlator, both ingresses, slice register file, BIST collar, counters, BIST
# controller) has 1.1's copy of itself bound beside it, fed with the 1.2 unit's own inputs. On every
# clock edge the units' outputs are compared, and so are the register groups whose gate opens on
# their own load term. The groups with a narrower enable are compared only in the cycles in which
# they are read: the diversity line's last word on a shift in a window, the diversity copies on
# group_add, the search stages on their search_valid bit and the collar's captures on
# read_a_pipe[1] and read_b_pipe[1]. A run passes with BENCH PASS, no mismatch, and every group
# compared on at least one read cycle (in the workload run, and in the BIST run for the captures).
# The check does not cover the free registers inside the units beyond what reaches their outputs,
# values that a narrowed group holds on cycles in which nothing reads it, or the scan chains, which
# the RTL does not have. Scan shift opens every gate, so the compare stops at the first shift edge
# and resumes at the next core reset. The bench is built with every four-state variable starting at
# ones, so that the bench's time-0 reset is a falling edge as in a four-state simulator. With
# zeros, a gated flop skips that reset and keeps 0 until its gate first opens.
# The case target runs the same check on a copy of rtl/ whose active configuration takes apply
# from a flop, and must see the slice register files' active copies mismatch.

GATING := $(BUILD)/checks/gating
GATING_JOBS ?= 6
GATING_TIMEOUT ?= 120
GATING_RELEASE := 84747c9
GATING_UNITS := corr ingress slice_regs bist_collar counters mbist
GATING_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
GATING_BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
# the folder that holds the rtl/, tb/ and model/ that the check reads and the case patches; another
# release names its patched copy here
GATING_ROOT ?= .
GATING_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
GATING_RUNS := $(shell $(PYTHON) -c 'import json; [print(" ".join(p.split()).replace(" ", "@")) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
GATING_REFERENCE := $(foreach unit,$(GATING_UNITS),$(GATING)/r11/hsw_$(unit)_r11.sv)
GATING_CASE := tests/cases/gating_active_apply_late.patch

.PHONY: check-gating-lockstep check-gating-lockstep-case

check-gating-lockstep: $(GATING)/lockstep/hsw_tb
	$(call gating_runs,$(GATING)/lockstep)
	$(PYTHON) checks/gating_lockstep.py $(GATING)/lockstep/runs $(words $(GATING_RUNS))

# Every problem found must be a mismatch of a slice register file's active copy or its outputs.
check-gating-lockstep-case: $(GATING)/case/hsw_tb
	$(call gating_runs,$(GATING)/case)
	if $(PYTHON) checks/gating_lockstep.py $(GATING)/case/runs $(words $(GATING_RUNS)) > $(GATING)/case/result.txt; then \
	  cat $(GATING)/case/result.txt; echo "the lockstep check passed an active configuration loaded one cycle late"; exit 1; fi
	! grep "^  " $(GATING)/case/result.txt | grep -v ": u_slice[0-3]\.u_regs \(outputs\|active\): [0-9]* mismatches$$"
	grep -h "^GATING MISMATCH u_slice[0-3]\.u_regs active cycle [0-9]*: 1\.2=[0-9a-f]* 1\.1=[0-9a-f]*$$" \
	  $(GATING)/case/runs/*.log | head -n 8
	grep "^FAIL\|GATING LOCKSTEP FAIL" $(GATING)/case/result.txt

# 1.1's gated units, renamed so that they sit beside 1.2's
$(GATING)/r11/%_r11.sv: checks/gating_lockstep.mk
	mkdir -p $(@D)
	git show $(GATING_RELEASE):rtl/$*.sv > $(@D)/$*.sv
	sed -E 's/^module $*( |$$)/module $*_r11\1/' $(@D)/$*.sv > $@.new
	test $$(grep -c "^module $*_r11\b" $@.new) -eq 1 || { echo "no module $* in $(GATING_RELEASE):rtl/$*.sv"; exit 1; }
	mv $@.new $@

$(GATING)/lockstep/hsw_tb: $(addprefix $(GATING_ROOT)/,$(GATING_RTL))
	$(call gating_build,$(addprefix $(GATING_ROOT)/,$(GATING_RTL)))

$(GATING)/case/hsw_tb: $(addprefix $(GATING_ROOT)/,$(GATING_RTL)) $(GATING_CASE)
	rm -rf $(GATING)/case/src
	mkdir -p $(GATING)/case/src
	cp -r $(GATING_ROOT)/rtl $(GATING)/case/src/
	patch -s -d $(GATING)/case/src -p1 < $(GATING_CASE)
	$(call gating_build,$(addprefix $(GATING)/case/src/,$(GATING_RTL)))

$(GATING)/lockstep/hsw_tb $(GATING)/case/hsw_tb: $(addprefix $(GATING_ROOT)/,$(GATING_BENCH)) $(GATING_REFERENCE) checks/gating_lockstep.sv \
  $(SRAM_MODEL_FILES) $(SC_MODEL_FILES) checks/gating_lockstep.mk

# $(1) RTL files
define gating_build
	rm -rf $(@D)/obj $(@D)/runs $@
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT \
	  -j $(GATING_JOBS) --build-jobs $(GATING_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  --top-module hsw_tb -Mdir $(@D)/obj -o ../hsw_tb \
	  $(SRAM_MODEL_FILES) $(SC_MODEL_FILES) $(1) $(addprefix $(GATING_ROOT)/,$(GATING_BENCH)) $(GATING_REFERENCE) checks/gating_lockstep.sv \
	  > $(@D)/build.log 2>&1 \
	  || { grep -E "%Error|error:" $(@D)/build.log | head -n 20; echo "bench build failed ($(@D)/build.log)"; exit 1; }
	test -x $@
endef

# Every run writes its log and its exit code, which the reader checks.
# $(1) build folder
define gating_runs
	rm -rf $(1)/runs
	mkdir -p $(1)/runs
	for run in $(GATING_RUNS); do echo $$run; done | xargs -P $(GATING_JOBS) -I{} $(SHELL) -c \
	  'args=$$(echo {} | tr "@" " "); log=$(1)/runs/$$(echo {} | tr -c "a-z0-9\n" "_" | sed "s/^_*//"); \
	   timeout $(GATING_TIMEOUT) $(1)/hsw_tb $$args +period_ns=$(GATING_PERIOD) +verilator+rand+reset+1 \
	     > $$log.log 2>&1; echo $$? > $$log.rc'
endef
