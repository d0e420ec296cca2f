# Timed gate-level simulation in poppy

# Without FUNCTIONAL the kit's SRAM model keeps its specify block. Every model's timing checks stay
# on, and a violation toggles the flop's notifier, so the flop goes unknown as it would on silicon.
GATE_TIMED_THREADS ?= 1
GATE_TIMED_OPTIONS = --timescale 1ns/1ps --threads $(GATE_TIMED_THREADS) --build-threads $(GATE_TIMED_THREADS) -tchk_xgen

# each corner's values of the SDF triples: the latest at slow, the earliest at fast
GATE_TIMED_VALUE_slow = max
GATE_TIMED_VALUE_fast = min

# One timed run: $(1) file list, $(2) corner, $(3) top SDF, $(4) stem of the slice instances' SDF
# (STEM.u_sliceK.sdf), $(5) timing-check report, $(6) plusargs, $(7) further top modules
GATE_TIMED_RUN = $(SIM) sim $(GATE_TIMED_OPTIONS) -f $(1) --top hsw_gate_tb $(addprefix --top ,$(7)) --seed 1 \
  -sdf $(GATE_TIMED_VALUE_$(2)):hsw_gate_tb.dut=$(3) \
  $(foreach slice,0 1 2 3,-sdf $(GATE_TIMED_VALUE_$(2)):hsw_gate_tb.dut.u_slice$(slice)=$(4).u_slice$(slice).sdf) \
  -tchk_report $(5) $(6)

# The simulator's exit and the bench's verdict do not count timing-check violations, and an SDF
# entry that it cannot place is only a warning, so its log and report are judged here: five SDF
# summaries with every entry applied, no warning, the checks run, and a report without rows.
# $(1) log, $(2) timing-check report
GATE_TIMED_APPLIED = ^\[sdf\] .*: cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT ([0-9]+) \(\3 applied, 0 unresolved\); TIMINGCHECK ([0-9]+) \(\4 applied\);.* negative delays clamped 0; skipped constructs 0; parse errors 0;
GATE_TIMED_JUDGE = verdict=0; \
  files=$$(grep -c '^\[sdf\] ' $(1) || true); \
  if [ "$$files" != 5 ]; then echo "TIMED FAIL: $$files SDF files annotated, expected 5"; verdict=1; fi; \
  partial=$$(grep '^\[sdf\] ' $(1) | grep -vE '$(GATE_TIMED_APPLIED)' || true); \
  if [ -n "$$partial" ]; then echo "$$partial" | cut -c1-400 | sed 's/^/TIMED FAIL: not every entry applied: /'; verdict=1; fi; \
  warnings=$$(grep '^poppy: warning' $(1) || true); \
  if [ -n "$$warnings" ]; then echo "$$warnings" | sed -n '1,10s/^/TIMED FAIL: /p'; verdict=1; fi; \
  if ! grep -q '^\[tchk\] timing checks (notifier x-injection ON, unit 1ps): ' $(1); then \
    echo "TIMED FAIL: no summary of the timing checks in $(1)"; verdict=1; fi; \
  if ! sed -n 1p $(2) 2>/dev/null | grep -q '^t.instance.cell.check'; then \
    echo "TIMED FAIL: no timing-check report $(2)"; verdict=1; \
  elif [ "$$(sed 1d $(2) | wc -l)" != 0 ]; then \
    echo "TIMED FAIL: $$(sed 1d $(2) | wc -l) timing-check violations ($(2))"; \
    sed -n '2,11s/^/TIMED FAIL: violation: /p' $(2); verdict=1; fi; \
  grep '^\[tchk\]' $(1) || true; \
  [ $$verdict = 0 ]
