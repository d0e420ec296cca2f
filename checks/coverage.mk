# Line and branch coverage of the RTL by the bench, in Verilator, and once on a single run that
# must fall short
COV := $(BUILD)/checks/coverage
COV_MINIMUM ?= 90
COV_JOBS ?= 3
COV_TIMEOUT ?= 120

# The design description, and the folder that its RTL and bench paths start from. Verilator names
# each file in the coverage data as the command line gives it, and the report and the exclusions
# take RTL files as rtl/..., so a design whose sources lie in a copy (COV_ROOT) is built and
# reported from inside that copy.
COV_DESIGN ?= design.json
COV_ROOT ?= .
COV_HOME = $(if $(filter .,$(COV_ROOT)),,$(CURDIR)/)
COV_DESIGN_FILES := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(COV_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')
COV_SOURCES = $(patsubst $(COV_ROOT)/%,%,$(COV_DESIGN_FILES))
COV_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(COV_DESIGN)"))["clocks"][0]["period_ns"])')
COV_RUNS := $(shell $(PYTHON) -c 'import json; [print(" ".join(p.split()).replace(" ", "@")) for p in json.load(open("$(COV_DESIGN)"))["bench"]["plusargs"]]')
COV_REPORT_DESIGN = $(if $(COV_HOME),$(COV)/design.json,$(COV_DESIGN))
COV_CASE_RUNS := $(shell sed -e '/^\#/d' -e 's/  */@/g' tests/cases/coverage_one_run.txt)

.PHONY: coverage coverage-case

coverage: $(COV)/obj/hsw_tb $(if $(COV_HOME),$(COV)/design.json)
	$(call coverage_runs,$(COV)/all,$(COV_RUNS))
	$(call coverage_report,$(COV)/all)
	$(MAKE) --no-print-directory coverage-case

coverage-case: $(COV)/obj/hsw_tb tests/cases/coverage_one_run.txt $(if $(COV_HOME),$(COV)/design.json)
	$(call coverage_runs,$(COV)/case,$(COV_CASE_RUNS))
	if $(call coverage_report,$(COV)/case); then echo "coverage passed a single bench run"; exit 1; fi
	grep -q "^COVERAGE FAIL: lines [0-9.]*%, branches [0-9.]*%, below $(COV_MINIMUM)%$$" $(COV)/case/report.txt
	grep "^total\|^COVERAGE" $(COV)/case/report.txt

# The bench with the kit's SRAM and cell models, instrumented for line and branch coverage
$(COV)/obj/hsw_tb: $(COV_DESIGN_FILES) $(SRAM_MODEL_FILES) $(SC_MODEL_FILES) checks/coverage.mk
	rm -rf $(COV)/obj
	mkdir -p $(COV)/obj
	$(if $(COV_HOME),cd $(COV_ROOT) && )verilator --binary --timing --timescale 1ns/1ps --coverage-line -DFUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT \
	  -j $(COV_JOBS) --build-jobs $(COV_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  --top-module hsw_tb -Mdir $(COV_HOME)$(COV)/obj -o hsw_tb \
	  $(SRAM_MODEL_FILES) $(SC_MODEL_FILES) $(COV_SOURCES) > $(COV_HOME)$(COV)/build.log 2>&1 \
	  || { grep -E "%Error|error:" $(COV_HOME)$(COV)/build.log | head -n 20; echo "coverage build failed ($(COV)/build.log)"; exit 1; }
	test -x $@

# the design's file list as seen from COV_ROOT, for the report
$(COV)/design.json: $(COV_DESIGN) checks/coverage.mk
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); root = sys.argv[2] + "/"; \
	  outside = [f for f in d["files"] if not f.startswith(root)]; \
	  outside and sys.exit(f"{sys.argv[1]}: {outside[0]} lies outside {root}"); \
	  d["files"] = [f[len(root):] for f in d["files"]]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(COV_DESIGN) $(COV_ROOT) $@

# Each run from the project's root, as sign-off runs the bench, with its own coverage file.
# $(1) folder, $(2) runs with @ for spaces
define coverage_runs
	rm -rf $(1)
	mkdir -p $(1)
	for run in $(2); do echo $$run; done | xargs -P $(COV_JOBS) -I{} $(SHELL) -c \
	  'args=$$(echo {} | tr "@" " "); name=$$(echo {} | tr -c "a-z0-9\n" "_"); \
	   timeout $(COV_TIMEOUT) $(COV)/obj/hsw_tb $$args +period_ns=$(COV_PERIOD) \
	     +verilator+coverage+file+$(1)/$$name.dat > $(1)/$$name.log 2>&1; \
	   if tail -n 5 $(1)/$$name.log | grep -q "^BENCH PASS" && test -s $(1)/$$name.dat; then echo "pass  $$args"; \
	   else echo "FAIL  $$args ($(1)/$$name.log)"; touch $(1)/failed; fi'
	! test -e $(1)/failed
	verilator_coverage --write $(1)/merged.dat $(foreach run,$(2),$(1)/$(shell echo '$(run)' | tr -c 'a-z0-9\n' '_').dat)
endef

# $(1) folder
coverage_report = $(if $(COV_HOME),cd $(COV_ROOT) && )$(PYTHON) $(COV_HOME)checks/coverage.py $(COV_HOME)$(1)/merged.dat \
  --design $(COV_HOME)$(COV_REPORT_DESIGN) --exclude $(COV_HOME)checks/coverage.exclude \
  --minimum $(COV_MINIMUM) --uncovered $(COV_HOME)$(1)/uncovered.txt | tee $(COV_HOME)$(1)/report.txt
