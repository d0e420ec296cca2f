# The bench's test_mode rule, once on a bench variant that breaks it

BENCH := $(BUILD)/checks/bench
BENCH_JOBS ?= 3
BENCH_TIMEOUT ?= 120
BENCH_DESIGN ?= design.json
BENCH_FILES := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["clocks"][0]["period_ns"])')
BENCH_CASE := tests/cases/bench_test_mode_toggle.sv

.PHONY: bench-test-mode-case

# The case binds a module into the bench that raises test_mode for 100 ns in mid-traffic, with
# clk and pclk running.
bench-test-mode-case: $(BENCH)/case/hsw_tb
	if timeout $(BENCH_TIMEOUT) $< +test=workload +period_ns=$(BENCH_PERIOD) > $(BENCH)/case/run.log 2>&1 \
	    && tail -n 5 $(BENCH)/case/run.log | grep -q "^BENCH PASS"; then \
	  echo "the bench passed a test_mode change while the clocks ran"; exit 1; fi
	grep "^BENCH FAIL workload: test_mode changed .* edge of clk" $(BENCH)/case/run.log

$(BENCH)/case/hsw_tb: $(BENCH_FILES) $(BENCH_CASE) $(SRAM_MODEL_FILES) $(SC_MODEL_FILES) checks/bench.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT \
	  -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  --top-module hsw_tb -Mdir $(@D)/obj -o ../hsw_tb \
	  $(SRAM_MODEL_FILES) $(SC_MODEL_FILES) $(BENCH_FILES) $(BENCH_CASE) > $(@D)/build.log 2>&1 \
	  || { grep -E "%Error|error:" $(@D)/build.log | head -n 20; echo "bench build failed ($(@D)/build.log)"; exit 1; }
	test -x $@
