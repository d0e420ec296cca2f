# Load duty of every register group in the bench's workload run, and once on a log that lacks a group

LOAD_DUTY := $(BUILD)/checks/load_duty
LOAD_DUTY_JOBS ?= 6
LOAD_DUTY_TIMEOUT ?= 300
LOAD_DUTY_DESIGN := design.json
LOAD_DUTY_FILES := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(LOAD_DUTY_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')
LOAD_DUTY_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(LOAD_DUTY_DESIGN)"))["clocks"][0]["period_ns"])')

.PHONY: load-duty load-duty-case

load-duty: $(LOAD_DUTY)/hsw_tb checks/load_duty.py
	rm -f $(LOAD_DUTY)/run.log $(LOAD_DUTY)/load_duty.txt
	start=$$(date +%s); \
	timeout $(LOAD_DUTY_TIMEOUT) $< +test=workload +period_ns=$(LOAD_DUTY_PERIOD) > $(LOAD_DUTY)/run.log 2>&1 \
	  || echo "the bench ended with status $$? ($(LOAD_DUTY)/run.log)"; \
	echo "workload run took $$(( $$(date +%s) - start )) s"
	$(PYTHON) checks/load_duty.py $(LOAD_DUTY)/run.log > $(LOAD_DUTY)/load_duty.txt.new
	mv $(LOAD_DUTY)/load_duty.txt.new $(LOAD_DUTY)/load_duty.txt
	cat $(LOAD_DUTY)/load_duty.txt
	$(MAKE) --no-print-directory load-duty-case

# the workload run's own log with the line of one group taken out
load-duty-case: checks/load_duty.py
	@mkdir -p $(LOAD_DUTY)/case
	test -s $(LOAD_DUTY)/run.log || { echo "no workload run to make the case from; run make load-duty"; exit 1; }
	grep -q "^LOAD DUTY u_slice2 u_corr.total " $(LOAD_DUTY)/run.log
	grep -v "^LOAD DUTY u_slice2 u_corr.total " $(LOAD_DUTY)/run.log > $(LOAD_DUTY)/case/run.log
	if $(PYTHON) checks/load_duty.py $(LOAD_DUTY)/case/run.log > $(LOAD_DUTY)/case/load_duty.txt 2> $(LOAD_DUTY)/case/errors.txt; then \
	  echo "the table was made from a log that lacks a group"; exit 1; fi
	grep "^LOAD DUTY FAIL: no line for u_slice2 u_corr.total$$" $(LOAD_DUTY)/case/errors.txt

# the bench with the kit's SRAM and cell models and the monitor bound in
$(LOAD_DUTY)/hsw_tb: $(LOAD_DUTY_FILES) checks/load_duty.sv $(SRAM_MODEL_FILES) $(SC_MODEL_FILES) checks/load_duty.mk
	rm -rf $(@D)/obj $@
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT \
	  -j $(LOAD_DUTY_JOBS) --build-jobs $(LOAD_DUTY_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  --top-module hsw_tb -Mdir $(@D)/obj -o ../hsw_tb \
	  $(SRAM_MODEL_FILES) $(SC_MODEL_FILES) $(LOAD_DUTY_FILES) checks/load_duty.sv > $(@D)/build.log 2>&1 \
	  || { grep -E "%Error|error:" $(@D)/build.log | head -n 20; echo "bench build failed ($(@D)/build.log)"; exit 1; }
	test -x $@
