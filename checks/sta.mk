# Flat static timing of the routed block, the slices read as netlists with their own parasitics

STA ?= sta
# one thread a session, so that make -j2 times two sessions side by side
STA_THREADS ?= 1
STA_DIR := $(BUILD)/checks/sta
STA_TOP_NETLIST = $(BUILD)/hsw_top/final.v
STA_TOP_SPEF = $(BUILD)/hsw_top/final.spef
STA_SLICE_NETLIST = $(BUILD)/hsw_slice/final.v
STA_SLICE_SPEF = $(BUILD)/hsw_slice/final.spef
STA_INPUTS = $(STA_TOP_NETLIST) $(STA_TOP_SPEF) $(STA_SLICE_NETLIST) $(STA_SLICE_SPEF)
STA_SCRIPTS := $(wildcard checks/sta/*.tcl)
STA_CONSTRAINT_DIR ?= constraints/hsw_top
STA_CONSTRAINTS := $(wildcard $(STA_CONSTRAINT_DIR)/*.sdc $(STA_CONSTRAINT_DIR)/*.tcl $(dir $(STA_CONSTRAINT_DIR))*.tcl)

# Each corner is timed in a session of its own with only its libraries, since generated clocks
# of several corners in one session share their latencies and hide hold misses.
STA_LIBERTY_slow = $(SC_LIB_SLOW) $(SRAM_LIB_SLOW)
STA_LIBERTY_fast = $(SC_LIB_FAST) $(SRAM_LIB_FAST)
STA_CHECKS_func = timing clock_tree boundary share
STA_CHECKS_shift = timing clock_tree separation
STA_CHECKS_capture = timing
STA_SESSIONS := func_slow func_fast shift_slow shift_fast capture_slow capture_fast

# Limits of the specification: insertion and skew (Clock tree), separation of the shift edges
STA_INSERTION_MAX = 4.6
STA_SKEW_MAX = 0.7
STA_SEPARATION_MIN = 6.0
# owner of each shift group, in the order of test_clk[0] to test_clk[4]
STA_GROUP_OWNERS = top u_slice0 u_slice1 u_slice2 u_slice3
# no net through a slice pin may reach this share of its capacitance or transition limit
STA_BOUNDARY_MAX_PCT = 80
# Of each core period the top may take this much outside a slice on the slice's south-edge inputs
# and outputs, counted from the mean clock arrival at the slice's registers. The period must be the
# core clock's in the constraints, since a path captured at any other distance is a miss. The port
# groups are those of constraints/hsw_slice/common.tcl, and the shares those of the speed grade.
STA_SHARE_INPUT_NS := $(shell sed -n 's/^set south_input_share  *\([0-9.]*[0-9]\) *$$/\1/p' $(SPEED_GRADE))
STA_SHARE_OUTPUT_NS := $(shell sed -n 's/^set south_output_share  *\([0-9.]*[0-9]\) *$$/\1/p' $(SPEED_GRADE))
STA_SHARE_PERIOD_NS = $(CORE_PERIOD)
STA_SHARE_INPUTS = cfg_* bist_hold bist_en bist_port bist_we bist_re bist_addr* bist_data bist_clear
STA_SHARE_OUTPUTS = st_* ev_* bist_fail*
# The top leaves st_ready open (rtl/hsw_top.sv), so it takes no share there. The check fails if
# such a pin gains a load outside its slice.
STA_SHARE_OPEN_OUTPUTS = st_ready

# one session: $(1) mode, $(2) corner, $(3) folder, $(4) checks, $(5) case file
define sta_run
	rm -rf $(3) && mkdir -p $(3)
	STA_MODE=$(1) STA_CORNER=$(2) STA_OUT=$(3) STA_CHECKS="$(4)" STA_CASE=$(5) \
	STA_SDC=$(STA_CONSTRAINT_DIR)/$(1).sdc STA_LIBERTY="$(STA_LIBERTY_$(2))" \
	STA_TOP_NETLIST=$(STA_TOP_NETLIST) STA_TOP_SPEF=$(STA_TOP_SPEF) \
	STA_SLICE_NETLIST=$(STA_SLICE_NETLIST) STA_SLICE_SPEF=$(STA_SLICE_SPEF) \
	STA_SLICES="u_slice0 u_slice1 u_slice2 u_slice3" STA_SRAM=$(SRAM) \
	STA_INSERTION_MAX=$(STA_INSERTION_MAX) STA_SKEW_MAX=$(STA_SKEW_MAX) \
	STA_SEPARATION_MIN=$(STA_SEPARATION_MIN) STA_GROUP_OWNERS="$(STA_GROUP_OWNERS)" \
	STA_BOUNDARY_MAX_PCT=$(STA_BOUNDARY_MAX_PCT) \
	STA_SHARE_INPUT_NS=$(STA_SHARE_INPUT_NS) STA_SHARE_OUTPUT_NS=$(STA_SHARE_OUTPUT_NS) \
	STA_SHARE_PERIOD_NS=$(STA_SHARE_PERIOD_NS) STA_SHARE_INPUTS="$(STA_SHARE_INPUTS)" \
	STA_SHARE_OUTPUTS="$(STA_SHARE_OUTPUTS)" STA_SHARE_OPEN_OUTPUTS="$(STA_SHARE_OPEN_OUTPUTS)" \
	$(STA) -no_init -no_splash -threads $(STA_THREADS) -exit checks/sta/session.tcl > $(3)/session.log 2>&1 \
	  || { tail -n 20 $(3)/session.log; exit 1; }
	test -e $(3)/session.done
endef

# A check passes where each of its reports ends on its PASS line: $(1) check, $(2) sessions
define sta_judge
	@status=0; for session in $(2); do \
	  echo "== $$session"; cat $(STA_DIR)/$$session/$(1).rpt; \
	  tail -n 1 $(STA_DIR)/$$session/$(1).rpt | grep -qx '$(1): PASS' || status=1; \
	done; \
	for session in $(2); do printf '%-14s %s\n' $$session "$$(tail -n 1 $(STA_DIR)/$$session/$(1).rpt)"; done; \
	exit $$status
endef

define sta_session
$(STA_DIR)/$(1)_$(2)/session.done: $(STA_INPUTS) $(STA_SCRIPTS) $(STA_CONSTRAINTS) $(STA_LIBERTY_$(2))
	$$(call sta_run,$(1),$(2),$$(@D),$(STA_CHECKS_$(1)),)
endef
$(foreach mode,func shift capture,$(foreach corner,slow fast,$(eval $(call sta_session,$(mode),$(corner)))))

.PHONY: check-sta check-sta-timing check-sta-clock-tree check-sta-separation check-sta-boundary check-sta-share \
  check-sta-cases check-sta-timing-case check-sta-sram-case check-sta-clock-tree-case check-sta-separation-case \
  check-sta-boundary-case check-sta-share-case

check-sta: check-sta-timing check-sta-clock-tree check-sta-separation check-sta-boundary check-sta-share \
  check-sta-cases

# setup, hold, recovery and removal in every mode at slow and fast
check-sta-timing: $(foreach session,$(STA_SESSIONS),$(STA_DIR)/$(session)/session.done)
	$(call sta_judge,timing,$(STA_SESSIONS))

# judged at slow, where insertion is largest; fast is reported
check-sta-clock-tree: $(foreach session,func_slow shift_slow func_fast shift_fast,$(STA_DIR)/$(session)/session.done)
	@for session in func_fast shift_fast; do echo "== $$session, reported"; cat $(STA_DIR)/$$session/clock_tree.rpt; done
	$(call sta_judge,clock_tree,func_slow shift_slow)

check-sta-separation: $(STA_DIR)/shift_slow/session.done $(STA_DIR)/shift_fast/session.done
	$(call sta_judge,separation,shift_slow shift_fast)

# capacitance and slew of the nets through the slice pins, in func at slow and fast
check-sta-boundary: $(STA_DIR)/func_slow/session.done $(STA_DIR)/func_fast/session.done
	$(call sta_judge,boundary,func_slow func_fast)

# the top's share of the period on each south-edge pin of each slice, in func at slow
check-sta-share: $(STA_DIR)/func_slow/session.done
	$(call sta_judge,share,func_slow)

# Each check once on a bad input, passing only where the check fails with the expected message
STA_CASES := $(STA_DIR)/cases
check-sta-cases: check-sta-timing-case check-sta-sram-case check-sta-clock-tree-case check-sta-separation-case \
  check-sta-boundary-case check-sta-share-case

check-sta-timing-case: $(STA_INPUTS) $(STA_SCRIPTS) tests/cases/sta_late_branch_hold.tcl
	$(call sta_run,func,fast,$(STA_CASES)/timing,timing,tests/cases/sta_late_branch_hold.tcl)
	! grep -qx 'timing: PASS' $(STA_CASES)/timing/timing.rpt
	grep -q '^MISS: hold: [0-9]* endpoints violate, WNS -[0-9.]* ns at u_slice0/' $(STA_CASES)/timing/timing.rpt
	grep -q '^MISS: 1 unconstrained endpoints, first tdo' $(STA_CASES)/timing/timing.rpt
	grep '^MISS\|^timing: FAIL' $(STA_CASES)/timing/timing.rpt

check-sta-sram-case: $(STA_INPUTS) $(STA_SCRIPTS) tests/cases/sta_sram_check_off.tcl
	$(call sta_run,func,slow,$(STA_CASES)/sram,timing,tests/cases/sta_sram_check_off.tcl)
	! grep -qx 'timing: PASS' $(STA_CASES)/sram/timing.rpt
	grep -q '^MISS: 1 unconstrained endpoints, first {u_slice0/u_sram_main.u_ram/A_ADDR.0.}$$' $(STA_CASES)/sram/timing.rpt
	grep '^MISS\|^timing: FAIL' $(STA_CASES)/sram/timing.rpt

check-sta-clock-tree-case: $(STA_INPUTS) $(STA_SCRIPTS) tests/cases/sta_late_branch_tree.tcl
	$(call sta_run,func,slow,$(STA_CASES)/clock_tree,clock_tree,tests/cases/sta_late_branch_tree.tcl)
	! grep -qx 'clock_tree: PASS' $(STA_CASES)/clock_tree/clock_tree.rpt
	grep -q '^MISS: clk: insertion [0-9.]* ns at u_slice3/.*, over $(STA_INSERTION_MAX) ns' $(STA_CASES)/clock_tree/clock_tree.rpt
	grep -q '^MISS: clk: skew [0-9.]* ns from .* to u_slice3/' $(STA_CASES)/clock_tree/clock_tree.rpt
	grep '^MISS\|^clock_tree: FAIL' $(STA_CASES)/clock_tree/clock_tree.rpt

check-sta-separation-case: $(STA_INPUTS) $(STA_SCRIPTS) tests/cases/sta_late_shift_group.tcl
	$(call sta_run,shift,slow,$(STA_CASES)/separation,separation,tests/cases/sta_late_shift_group.tcl)
	! grep -qx 'separation: PASS' $(STA_CASES)/separation/separation.rpt
	grep -q '^MISS: groups 2 and 3 are [0-9.]* ns apart, under $(STA_SEPARATION_MIN) ns' $(STA_CASES)/separation/separation.rpt
	grep '^MISS\|^separation: FAIL' $(STA_CASES)/separation/separation.rpt

check-sta-boundary-case: $(STA_INPUTS) $(STA_SCRIPTS) tests/cases/sta_boundary_heavy_load.tcl
	$(call sta_run,func,slow,$(STA_CASES)/boundary,boundary,tests/cases/sta_boundary_heavy_load.tcl)
	! grep -qx 'boundary: PASS' $(STA_CASES)/boundary/boundary.rpt
	grep -q '^MISS: capacitance: [0-9]* nets at or over $(STA_BOUNDARY_MAX_PCT)%, worst u_slice2/dm_data\[5\] at [0-9.]*%' $(STA_CASES)/boundary/boundary.rpt
	grep '^MISS\|^boundary: FAIL' $(STA_CASES)/boundary/boundary.rpt

check-sta-share-case: $(STA_INPUTS) $(STA_SCRIPTS) tests/cases/sta_share_late_wires.tcl
	$(call sta_run,func,slow,$(STA_CASES)/share,share,tests/cases/sta_share_late_wires.tcl)
	! grep -qx 'share: PASS' $(STA_CASES)/share/share.rpt
	grep -q '^MISS: input u_slice1/bist_en: share [0-9.]* ns at u_slice1/[^ ]*, over the budget of $(STA_SHARE_INPUT_NS) ns$$' \
	  $(STA_CASES)/share/share.rpt
	grep -q '^MISS: output u_slice2/ev_switch: share [0-9.]* ns at u_slice2/[^ ]*, over the budget of $(STA_SHARE_OUTPUT_NS) ns$$' \
	  $(STA_CASES)/share/share.rpt
	grep -qx 'share: FAIL, 2 misses' $(STA_CASES)/share/share.rpt
	grep '^MISS\|^share: FAIL' $(STA_CASES)/share/share.rpt
