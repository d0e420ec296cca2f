# The SRAM rule of scan test, checked by the bench with the macro watch bound in
# (tb/hsw_sram_watch.sv). Every run must pass on the RTL, and the scan run must fail on a copy of
# the RTL whose SRAM wrapper no longer gates the enables with test_mode.

BENCH_SRAM := $(BUILD)/checks/bench_sram_idle
BENCH_SRAM_JOBS ?= 3
BENCH_SRAM_TIMEOUT ?= 120
BENCH_SRAM_DESIGN := design.json
# the folder that holds the rtl/, tb/ and model/ that the bench reads and the case patches; another
# release names its patched copy here
BENCH_SRAM_ROOT ?= .
BENCH_SRAM_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BENCH_SRAM_DESIGN)"))["files"]))')
BENCH_SRAM_TB := $(addprefix $(BENCH_SRAM_ROOT)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BENCH_SRAM_DESIGN)"))["bench"]["files"]))') \
  tb/hsw_sram_watch.sv)
BENCH_SRAM_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(BENCH_SRAM_DESIGN)"))["clocks"][0]["period_ns"])')
BENCH_SRAM_RUNS := $(shell $(PYTHON) -c 'import json; [print(" ".join(p.split()).replace(" ", "@")) for p in json.load(open("$(BENCH_SRAM_DESIGN)"))["bench"]["plusargs"]]')
BENCH_SRAM_WATCH_LINE := ^SRAM WATCH slice [0-3] u_sram_\(main\|div\): [1-9][0-9]* clock edges in test mode, [1-9][0-9]* test_mode windows compared$$

# the bad input: a copy of the RTL with the SRAM wrapper's enables taken straight to the macro
BENCH_SRAM_CASE_PATCH := tests/cases/sram_enables_free.patch
BENCH_SRAM_CASE_SOURCES := $(BENCH_SRAM)/case/src
BENCH_SRAM_CASE_RTL := $(addprefix $(BENCH_SRAM_CASE_SOURCES)/,$(BENCH_SRAM_RTL))

.PHONY: bench-sram-idle bench-sram-idle-case

# A run passes as sign-off's bench passes it: BENCH PASS and no BENCH FAIL. The watch prints its
# own lines after BENCH PASS, and in the scan run all eight macros must have been watched.
bench-sram-idle: $(BENCH_SRAM)/rtl/hsw_tb
	rm -rf $(BENCH_SRAM)/rtl/runs
	mkdir -p $(BENCH_SRAM)/rtl/runs
	for run in $(BENCH_SRAM_RUNS); do echo $$run; done | xargs -P $(BENCH_SRAM_JOBS) -I{} $(SHELL) -c \
	  'args=$$(echo {} | tr "@" " "); log=$(BENCH_SRAM)/rtl/runs/$$(echo {} | tr -c "a-z0-9\n" "_").log; \
	   timeout $(BENCH_SRAM_TIMEOUT) $< $$args +period_ns=$(BENCH_SRAM_PERIOD) > $$log 2>&1; \
	   if grep -q "^BENCH PASS$$" $$log && ! grep -q "BENCH FAIL" $$log; then echo "pass  $$args"; \
	   else echo "FAIL  $$args ($$log)"; touch $(BENCH_SRAM)/rtl/runs/failed; fi'
	! test -e $(BENCH_SRAM)/rtl/runs/failed
	test $$(grep -c "$(BENCH_SRAM_WATCH_LINE)" $(BENCH_SRAM)/rtl/runs/_test_scan.log) -eq 8 \
	  || { echo "the scan run did not watch all eight macros through test mode"; exit 1; }
	grep "^SRAM WATCH" $(BENCH_SRAM)/rtl/runs/_test_scan.log
	$(MAKE) --no-print-directory bench-sram-idle-case

# With the enables free the macros are enabled in capture: the watch reports the enables and a
# changed word, and the bench's own second capture shows the word after the one held.
bench-sram-idle-case: $(BENCH_SRAM)/case/hsw_tb
	if timeout $(BENCH_SRAM_TIMEOUT) $< +test=scan +period_ns=$(BENCH_SRAM_PERIOD) > $(BENCH_SRAM)/case/run.log 2>&1 \
	    && grep -q "^BENCH PASS$$" $(BENCH_SRAM)/case/run.log; then \
	  echo "the bench passed an SRAM wrapper whose enables are not held in scan test"; exit 1; fi
	grep "^BENCH FAIL scan: slice [0-3] u_sram_\(main\|div\) \(A_MEN\|B_MEN\|A_BIST_MEN\|B_BIST_MEN\) is 1 at a clock edge in test mode" $(BENCH_SRAM)/case/run.log
	grep "^BENCH FAIL scan: slice [0-3] u_sram_\(main\|div\) word [0-9]* changed in test mode" $(BENCH_SRAM)/case/run.log
	grep "^BENCH FAIL scan: slice [0-3]: the second capture shows [0-9a-f]*, expected [0-9a-f]*, the last word read before test_mode rose" $(BENCH_SRAM)/case/run.log

# The patch must apply to the RTL as it stands, or the case cannot be built and the check fails.
$(BENCH_SRAM_CASE_RTL) &: $(addprefix $(BENCH_SRAM_ROOT)/,$(BENCH_SRAM_RTL)) $(BENCH_SRAM_CASE_PATCH)
	rm -rf $(BENCH_SRAM_CASE_SOURCES)
	mkdir -p $(BENCH_SRAM_CASE_SOURCES)
	cp -r $(BENCH_SRAM_ROOT)/rtl $(BENCH_SRAM_CASE_SOURCES)/
	patch -d $(BENCH_SRAM_CASE_SOURCES) -p1 --no-backup-if-mismatch -s < $(BENCH_SRAM_CASE_PATCH)
	! cmp -s $(BENCH_SRAM_ROOT)/rtl/hsw_sram_512x16.sv $(BENCH_SRAM_CASE_SOURCES)/rtl/hsw_sram_512x16.sv

$(BENCH_SRAM)/rtl/hsw_tb: $(addprefix $(BENCH_SRAM_ROOT)/,$(BENCH_SRAM_RTL)) $(BENCH_SRAM_TB)
	$(call bench_sram_build,$(addprefix $(BENCH_SRAM_ROOT)/,$(BENCH_SRAM_RTL)))

$(BENCH_SRAM)/case/hsw_tb: $(BENCH_SRAM_CASE_RTL) $(BENCH_SRAM_TB)
	$(call bench_sram_build,$(BENCH_SRAM_CASE_RTL))

$(BENCH_SRAM)/rtl/hsw_tb $(BENCH_SRAM)/case/hsw_tb: $(SRAM_MODEL_FILES) $(SC_MODEL_FILES) checks/bench_sram_idle.mk

# $(1) RTL files
define bench_sram_build
	rm -rf $(@D)/obj $@
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT \
	  -j $(BENCH_SRAM_JOBS) --build-jobs $(BENCH_SRAM_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  --top-module hsw_tb -Mdir $(@D)/obj -o ../hsw_tb \
	  $(SRAM_MODEL_FILES) $(SC_MODEL_FILES) $(1) $(BENCH_SRAM_TB) > $(@D)/build.log 2>&1 \
	  || { grep -E "%Error|error:" $(@D)/build.log | head -n 20; echo "bench build failed ($(@D)/build.log)"; exit 1; }
	test -x $@
endef
