# Core clock period of every mode and the slice's south-edge shares against the speed grade, as the timer holds them

PERIOD := $(BUILD)/checks/period
PERIOD_NETLIST_hsw_slice = $(BUILD)/hsw_slice/synth.v
PERIOD_NETLIST_hsw_top = $(CI)/unrouted/hsw_top/synth.v
PERIOD_LIBERTY_hsw_slice = $(SC_LIB_SLOW) $(SRAM_LIB_SLOW)
PERIOD_LIBERTY_hsw_top = $(SC_LIB_SLOW)
# Sessions by level and mode, sdf being the slice's clocks for its SDF. The slice's shift mode is
# left out, since its clk carries the test clock.
PERIOD_SESSIONS = hsw_slice/func hsw_slice/capture hsw_slice/flow hsw_slice/sdf \
  hsw_top/func hsw_top/capture hsw_top/flow hsw_top/shift

# The tree whose constraints and slice clocks are timed, as a prefix of constraints/ and tb/ (empty
# for the committed tree), and the slice's sign-off configuration, whose south-edge port budget must
# say the grade's shares. Another release names its own here.
PERIOD_TREE ?=
PERIOD_SIGNOFF ?= signoff/hsw_slice.toml

# what else must say the grade's period
PERIOD_DESIGNS = design.json designs/hsw_slice.json
PERIOD_PROTOCOLS = flow/handoff/protocol_hsw_slice.json flow/handoff/protocol_hsw_top.json
PERIOD_BENCH_VALUES = "bench-4state +period_ns=$(CORE_PERIOD)" "check-gate and check-gate-timed $(GATE_DEFINES)" \
  "check-gating-bist-retest CORE_PERIOD_NS and +period_ns=$(GATING_RETEST_PERIOD)" "bench-test-mode-case +period_ns=$(BENCH_PERIOD)" \
  "coverage +period_ns=$(COV_PERIOD)" "bench-sram-idle +period_ns=$(BENCH_SRAM_PERIOD)" \
  "check-gating-lockstep +period_ns=$(GATING_PERIOD)" "load-duty +period_ns=$(LOAD_DUTY_PERIOD)" \
  "check-survivors +period_ns=$(SURVIVORS_PERIOD)"

.PHONY: check-period check-period-case period-netlists

# The slice as the flow synthesizes it, and the top with the slices as black boxes, as in CI
period-netlists:
	$(MAKE) --no-print-directory LEVEL=hsw_slice synth
	$(MAKE) --no-print-directory LEVEL=hsw_top BUILD=$(CI)/unrouted SYNTH_LIBERTY="$(SC_LIB_SLOW)" MACRO_LEFS= synth

# the file that a session reads: $(1) level, $(2) mode
period_file = $(if $(filter sdf,$(2)),tb/gate/slice_clocks.tcl,constraints/$(1)/$(2).sdc)

# One session, whose exit status the judge reads: $(1) work folder, $(2) prefix of the tree read,
# $(3) level, $(4) mode
period_session = mkdir -p $(1)/$(3)_$(4); \
  PERIOD_LIBERTY="$(PERIOD_LIBERTY_$(3))" PERIOD_NETLIST=$(PERIOD_NETLIST_$(3)) PERIOD_DESIGN=$(3) \
  PERIOD_SDC=$(2)$(call period_file,$(3),$(4)) PERIOD_OUT=$(1)/$(3)_$(4) \
  $(STA) -no_init -no_splash -threads 1 -exit checks/period.tcl > $(1)/$(3)_$(4)/session.log 2>&1 \
  && echo 0 > $(1)/$(3)_$(4)/status || echo $$? > $(1)/$(3)_$(4)/status;

# Every session, then the judge: $(1) work folder, $(2) prefix of the tree read, $(3) the slice's sign-off
# configuration
period_run = rm -rf $(1) && mkdir -p $(1); \
  $(foreach session,$(PERIOD_SESSIONS),$(call period_session,$(1),$(2),$(word 1,$(subst /, ,$(session))),$(word 2,$(subst /, ,$(session))))) \
  $(PYTHON) checks/period.py --grade $(2)constraints/speed_grade.tcl \
    $(foreach session,$(PERIOD_SESSIONS),--session $(subst /, ,$(session)) \
      $(2)$(call period_file,$(word 1,$(subst /, ,$(session))),$(word 2,$(subst /, ,$(session)))) \
      $(1)/$(subst /,_,$(session))) \
    --design $(PERIOD_DESIGNS) --protocol $(PERIOD_PROTOCOLS) --bench $(PERIOD_BENCH_VALUES) \
    --signoff $(3) --report $(1)/period.rpt

check-period: period-netlists
	@echo "timing $(words $(PERIOD_SESSIONS)) sessions in $(PERIOD)/committed"
	@$(call period_run,$(PERIOD)/committed,$(PERIOD_TREE),$(PERIOD_SIGNOFF))

# A copy of the constraints graded at another period, 7.692 ns or, where that is the committed
# grade, 6.667 ns, with one bound of the top's func mode left at the committed period
# (tests/cases/period_stale_bound.py). The check must fail on that bound and pass every other bound
# and clock of the copy, and the design and protocol files and the benches' periods, which still
# say the committed period, must fail as well. The copy's sign-off configuration also gives the
# slice's south-edge inputs 0.01 ns less than the grade's share, and the slice's capture mode gives
# its south-edge outputs 0.01 ns more. Both must fail, while the slice's other port delays keep the
# share and pass.
PERIOD_CASE := $(PERIOD)/case
PERIOD_CASE_GRADE := $(if $(filter 7.692,$(CORE_PERIOD)),6.667,7.692)
PERIOD_CASE_BOUND := FAIL: hsw_top func (.*constraints/hsw_top/func.sdc): set_max_delay $(CORE_PERIOD) -from clocks tck -to clocks clk_occ_s0, not the core period $(PERIOD_CASE_GRADE) ns
# deferred, since checks/sta.mk reads the share from the grade after this file
PERIOD_CASE_INPUT_SHARE = $(shell $(PYTHON) -c 'print(round($(STA_SHARE_INPUT_NS) - 0.01, 6))')
PERIOD_CASE_SIGNOFF = $(PERIOD_CASE)/tree/signoff/hsw_slice.toml
PERIOD_CASE_SHARE = FAIL: $(PERIOD_CASE_SIGNOFF): [[timing.port]] cfg_* st_* ev_* bist_*: input_ns[1] $(PERIOD_CASE_INPUT_SHARE), not the south input share $(STA_SHARE_INPUT_NS) ns
PERIOD_CASE_OUTPUT_DELAY = $(shell $(PYTHON) -c 'print(round($(STA_SHARE_OUTPUT_NS) + 0.01, 6))')
PERIOD_CASE_OUTPUTS = FAIL: hsw_slice capture (.*constraints/hsw_slice/capture.sdc): set_output_delay -max $(PERIOD_CASE_OUTPUT_DELAY) -clock clk on [0-9]* south-edge outputs, ports .*, not the south output share $(STA_SHARE_OUTPUT_NS) ns

check-period-case: period-netlists tests/cases/period_stale_bound.py
	$(PYTHON) tests/cases/period_stale_bound.py --out $(PERIOD_CASE)/tree --grade $(PERIOD_CASE_GRADE) --stale $(CORE_PERIOD) \
	  --input-share $(PERIOD_CASE_INPUT_SHARE) --output-delay $(PERIOD_CASE_OUTPUT_DELAY)
	@echo "timing $(words $(PERIOD_SESSIONS)) sessions in $(PERIOD_CASE)/run"
	@if $(call period_run,$(PERIOD_CASE)/run,$(PERIOD_CASE)/tree/,$(PERIOD_CASE_SIGNOFF)) > $(PERIOD_CASE)/judge.log 2>&1; then \
	  cat $(PERIOD_CASE)/judge.log; echo "check-period passed a bound left at the old period and port budgets off the shares"; \
	  exit 1; fi
	grep -x "period: FAIL" $(PERIOD_CASE)/run/period.rpt
	grep -x "$(PERIOD_CASE_BOUND)" $(PERIOD_CASE)/run/period.rpt
	grep -x "$(PERIOD_CASE_OUTPUTS)" $(PERIOD_CASE)/run/period.rpt
	test "$$(grep '^FAIL: hsw_' $(PERIOD_CASE)/run/period.rpt | wc -l)" = 2
	test "$$(grep -c '^PASS: hsw_top func .*set_max_delay $(PERIOD_CASE_GRADE) ' $(PERIOD_CASE)/run/period.rpt)" = 5
	test "$$(grep -c '^FAIL: .*json: ' $(PERIOD_CASE)/run/period.rpt)" = 6
	test "$$(grep -c '^FAIL: the Makefile gives ' $(PERIOD_CASE)/run/period.rpt)" = 9
	grep -Fx "$(PERIOD_CASE_SHARE)" $(PERIOD_CASE)/run/period.rpt
	test "$$(grep -c '^FAIL: .*toml: ' $(PERIOD_CASE)/run/period.rpt)" = 1
	test "$$(grep -c '^PASS: hsw_slice .*, the south \(in\|out\)put share$$' $(PERIOD_CASE)/run/period.rpt)" = 5
	test "$$(grep -c '^FAIL' $(PERIOD_CASE)/run/period.rpt)" = 18
	grep "^FAIL" $(PERIOD_CASE)/run/period.rpt
