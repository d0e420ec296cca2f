# Physical checks of the routed levels, each also run once on a bad input that it must reject

PHYS := $(BUILD)/checks/physical
PHYS_THREADS ?= 2
PHYS_RUN = PHYS_THREADS=$(PHYS_THREADS) $(OPENROAD) -no_init -no_splash -exit
PHYS_SCRIPTS := $(wildcard checks/physical/*.tcl)

# routed levels
PHYS_SLICE := $(BUILD)/hsw_slice
PHYS_TOP := $(BUILD)/hsw_top
PHYS_SLICE_LEFS = $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)
PHYS_TOP_LEFS = $(TECH_LEF) $(SC_LEF) $(PHYS_SLICE)/views/hsw_slice.lef
PHYS_SLICES = u_slice0 u_slice1 u_slice2 u_slice3

# limits, from the flow's settings and the locked limits where these hold them
PHYS_HOLD_SHARE_MAX := $(call setting_of,hsw_slice,HOLD_BUFFER_SHARE_MAX)
PHYS_UTILIZATION := $(call setting_of,hsw_slice,CHECK_UTILIZATION)
PHYS_UTILIZATION_TOLERANCE := $(call setting_of,hsw_slice,CHECK_UTILIZATION_TOLERANCE)
PHYS_SLICE_MASTER := $(call setting_of,hsw_top,SLICE_MASTER)
PHYS_SLICE_COUNT := $(call setting_of,hsw_top,CHECK_MACRO_COUNT)
PHYS_SLICE_PIN_LAYER := $(call setting_of,hsw_slice,CHECK_SUPPLY_LAYER)
PHYS_TAP_LAYER := $(call setting_of,hsw_top,CHECK_SUPPLY_LAYER)
PHYS_SLICE_LIMITS ?= signoff/hsw_slice.limits.toml
PHYS_TOP_LIMITS ?= signoff/hsw_top.limits.toml
PHYS_SLICE_IR_PCT := $(shell sed -n 's/^ir_drop_pct *= *//p' $(PHYS_SLICE_LIMITS))
PHYS_TOP_IR_PCT := $(shell sed -n 's/^ir_drop_pct *= *//p' $(PHYS_TOP_LIMITS))
PHYS_CHANNEL_MAX = 40
PHYS_TAPS_PER_EDGE = 3
PHYS_LOAD_SCALE = 1.25
PHYS_DENSITY_FRACTION = 0.7
# share of the layout's nets that the shift dump must cover
PHYS_ACTIVITY_COVERAGE = 95

# Power at the typical corner, as sign-off takes it. Loads of a slice at the top are merged
# within squares of this many um.
PHYS_SUPPLY = 1.2
PHYS_LOAD_BIN = 10

# Shift activity: the gate-level shift simulation's dump of the whole block, as its README names it
PHYS_GATE_README := $(BUILD)/checks/gate/ACTIVITY_README.txt
PHYS_VCD = $(shell sed -n 's/^File: \([^,]*\),.*/\1/p' $(PHYS_GATE_README) 2>/dev/null)
PHYS_VCD_TOP = $(shell sed -n 's/^Scope: \([^ ]*\) is .*/\1/p' $(PHYS_GATE_README) 2>/dev/null)

# Functional load: sign-off's power of each instance at its workload
PHYS_SLICE_POWER ?= $(BUILD)/signoff/hsw_slice/power/instances.tsv
PHYS_TOP_POWER ?= $(BUILD)/signoff/hsw_top/power/instances.tsv

.PHONY: check-physical check-hold-buffers check-utilization check-channels check-ir-shift \
  check-ir-shift-standin check-current-density check-physical-cases

check-physical: check-hold-buffers check-utilization check-channels check-ir-shift check-current-density
	$(MAKE) --no-print-directory check-physical-cases

# Hold buffers, utilization and channels

check-hold-buffers: $(PHYS)/hsw_slice/hold_buffers.passed $(PHYS)/hsw_top/hold_buffers.passed
check-utilization: $(PHYS)/hsw_slice/utilization.passed
check-channels: $(PHYS)/hsw_top/channels.passed

# Hold cells by function: the library's delay cells, and the cells that the flow's hold repairs
# recorded beside each final DEF. A port-column cell is also judged above the buffer that any port
# gets.
PHYS_DELAY_CELLS := $(DELAY_CELLS)
PHYS_PORT_BUFFER := $(call setting_of,hsw_top,FLOOR_PORT_BUFFER)
PHYS_HOLD_RECORD_hsw_slice = $(PHYS_SLICE)/final_hold_cells.txt
PHYS_HOLD_RECORD_hsw_top = $(PHYS_TOP)/final_hold_cells.txt

PHYS_AREA_SETTINGS = PHYS_HOLD_SHARE_MAX=$(PHYS_HOLD_SHARE_MAX) PHYS_UTILIZATION=$(PHYS_UTILIZATION) \
  PHYS_UTILIZATION_TOLERANCE=$(PHYS_UTILIZATION_TOLERANCE) PHYS_SLICE_MASTER=$(PHYS_SLICE_MASTER) \
  PHYS_SLICE_COUNT=$(PHYS_SLICE_COUNT) PHYS_CHANNEL_MAX=$(PHYS_CHANNEL_MAX) \
  PHYS_DELAY_CELLS='$(PHYS_DELAY_CELLS)' PHYS_PORT_BUFFER=$(PHYS_PORT_BUFFER)

# $(1) level, $(2) check, $(3) DEF, $(4) LEF views, $(5) further inputs
define phys_area_check
$(PHYS)/$(1)/$(2).passed: $(3) checks/physical/$(2).tcl checks/physical/open_def.tcl $(5)
	@mkdir -p $$(@D)
	rm -f $$@
	PHYS_LEFS="$(4)" PHYS_DEF=$(3) PHYS_REPORT=$(PHYS)/$(1)/$(2).rpt $(PHYS_AREA_SETTINGS) PHYS_HOLD_RECORD=$(5) \
	  $(PHYS_RUN) checks/physical/$(2).tcl > $(PHYS)/$(1)/$(2).log 2>&1 || { tail -n 5 $(PHYS)/$(1)/$(2).log; exit 1; }
	cat $(PHYS)/$(1)/$(2).rpt
	touch $$@
endef
$(eval $(call phys_area_check,hsw_slice,hold_buffers,$(PHYS_SLICE)/final.def,$(PHYS_SLICE_LEFS),$(PHYS_HOLD_RECORD_hsw_slice)))
$(eval $(call phys_area_check,hsw_top,hold_buffers,$(PHYS_TOP)/final.def,$(PHYS_TOP_LEFS),$(PHYS_HOLD_RECORD_hsw_top)))
$(eval $(call phys_area_check,hsw_slice,utilization,$(PHYS_SLICE)/final.def,$(PHYS_SLICE_LEFS)))
$(eval $(call phys_area_check,hsw_top,channels,$(PHYS_TOP)/final.def,$(PHYS_TOP_LEFS)))

# Static IR and currents
# Each slice is analysed with its own activity, and the top then draws each slice's current at
# the places where that slice's grid takes it from its pins. Results go to PHYS/LOAD/RUN/.

PHYS_IR_SETTINGS = PHYS_SUPPLY=$(PHYS_SUPPLY) PHYS_POWER_NET=$(POWER_NET) PHYS_GROUND_NET=$(GROUND_NET) \
  PHYS_SCALE=$(PHYS_LOAD_SCALE) PHYS_SLICE_PIN_LAYER=$(PHYS_SLICE_PIN_LAYER) PHYS_SLICE_MASTER=$(PHYS_SLICE_MASTER) \
  PHYS_SLICE_COUNT=$(PHYS_SLICE_COUNT) PHYS_TAP_LAYER=$(PHYS_TAP_LAYER) PHYS_TAPS_PER_EDGE=$(PHYS_TAPS_PER_EDGE) \
  PHYS_LOAD_BIN=$(PHYS_LOAD_BIN) PHYS_ACTIVITY_COVERAGE=$(PHYS_ACTIVITY_COVERAGE) PHYS_SLICE_LIMIT_PCT=$(PHYS_SLICE_IR_PCT)
PHYS_CONSTRAINTS ?= constraints
PHYS_SLICE_IR = PHYS_LEVEL=slice PHYS_LEFS="$(PHYS_SLICE_LEFS)" PHYS_LIBERTY="$(SC_LIB_TYP) $(SRAM_LIB_TYP)" \
  PHYS_SDC=$(PHYS_CONSTRAINTS)/hsw_slice/shift.sdc PHYS_STANDIN_CLOCK=clk
PHYS_TOP_IR = PHYS_LEVEL=top PHYS_LEFS="$(PHYS_TOP_LEFS)" PHYS_LIBERTY="$(SC_LIB_TYP)" \
  PHYS_SDC=$(PHYS_CONSTRAINTS)/hsw_top/shift.sdc PHYS_STANDIN_CLOCK=test_clk0

# $(1) output folder, $(2) settings of the run; the run's drop.txt is its target
define phys_ir_run
	@mkdir -p $(1)
	$(PHYS_IR_SETTINGS) $(2) PHYS_OUT=$(1) PHYS_REPORT=$(1)/ir.rpt \
	  $(PHYS_RUN) checks/physical/ir.tcl > $(1)/ir.log 2>&1 || { grep -v '^\[' $(1)/ir.log | tail -n 12; exit 1; }
	cat $(1)/ir.rpt
endef

check-ir-shift: $(PHYS)/shift/top/drop.txt
check-ir-shift-standin: $(PHYS)/standin/top/drop.txt

.PRECIOUS: $(PHYS)/shift/activity/%.txt
$(PHYS)/shift/activity/%.txt: checks/physical/vcd_activity.py $(PHYS_GATE_README) $(PHYS_VCD)
	@test -n "$(PHYS_VCD)" -a -n "$(PHYS_VCD_TOP)" || { echo "$(PHYS_GATE_README) names no dump or scope"; exit 1; }
	@mkdir -p $(@D)
	$(PYTHON) $< --vcd $(PHYS_VCD) --scope $(PHYS_VCD_TOP)$(if $(filter top,$*),,.$*) --out $@

$(PHYS)/shift/u_slice%/drop.txt: $(PHYS)/shift/activity/u_slice%.txt $(PHYS_SLICE)/final.def $(PHYS_SLICE)/final.spef $(PHYS_SCRIPTS)
	$(call phys_ir_run,$(@D),$(PHYS_SLICE_IR) PHYS_LOAD=shift PHYS_DEF=$(PHYS_SLICE)/final.def \
	  PHYS_SPEF=$(PHYS_SLICE)/final.spef PHYS_ACTIVITY=$< PHYS_LIMIT_PCT=$(PHYS_SLICE_IR_PCT))

$(PHYS)/shift/top/drop.txt: $(PHYS)/shift/activity/top.txt $(foreach slice,$(PHYS_SLICES),$(PHYS)/shift/$(slice)/drop.txt) \
    $(PHYS_TOP)/final.def $(PHYS_TOP)/final.spef $(PHYS_SLICE)/views/hsw_slice.lef $(PHYS_SCRIPTS)
	$(call phys_ir_run,$(@D),$(PHYS_TOP_IR) PHYS_LOAD=shift PHYS_DEF=$(PHYS_TOP)/final.def PHYS_SPEF=$(PHYS_TOP)/final.spef \
	  PHYS_ACTIVITY=$< PHYS_SLICE_LOADS=$(PHYS)/shift PHYS_LIMIT_PCT=$(PHYS_TOP_IR_PCT))

# The stand-in activity, for work before the shift dump: one slice run stands for all four.
$(PHYS)/standin/slice/drop.txt: $(PHYS_SLICE)/final.def $(PHYS_SLICE)/final.spef $(PHYS_SCRIPTS)
	$(call phys_ir_run,$(@D),$(PHYS_SLICE_IR) PHYS_LOAD=shift PHYS_DEF=$(PHYS_SLICE)/final.def \
	  PHYS_SPEF=$(PHYS_SLICE)/final.spef PHYS_ACTIVITY=standin PHYS_LIMIT_PCT=$(PHYS_SLICE_IR_PCT))

$(PHYS)/standin/top/drop.txt: $(PHYS)/standin/slice/drop.txt $(PHYS_TOP)/final.def $(PHYS_TOP)/final.spef \
    $(PHYS_SLICE)/views/hsw_slice.lef $(PHYS_SCRIPTS)
	for slice in $(PHYS_SLICES); do ln -sfn slice $(PHYS)/standin/$$slice; done
	$(call phys_ir_run,$(@D),$(PHYS_TOP_IR) PHYS_LOAD=shift PHYS_DEF=$(PHYS_TOP)/final.def PHYS_SPEF=$(PHYS_TOP)/final.spef \
	  PHYS_ACTIVITY=standin PHYS_SLICE_LOADS=$(PHYS)/standin PHYS_LIMIT_PCT=$(PHYS_TOP_IR_PCT))

# Functional load: every slice draws its own sign-off run's power, and the drop is left to
# sign-off.
$(PHYS)/func/slice/drop.txt: $(PHYS_SLICE_POWER) $(PHYS_SLICE)/final.def $(PHYS_SCRIPTS)
	$(call phys_ir_run,$(@D),$(PHYS_SLICE_IR) PHYS_LOAD=func PHYS_DEF=$(PHYS_SLICE)/final.def PHYS_SPEF= \
	  PHYS_POWER_TSV=$< PHYS_ACTIVITY=none PHYS_LIMIT_PCT=)

$(PHYS)/func/top/drop.txt: $(PHYS_TOP_POWER) $(PHYS)/func/slice/drop.txt $(PHYS_TOP)/final.def \
    $(PHYS_SLICE)/views/hsw_slice.lef $(PHYS_SCRIPTS)
	for slice in $(PHYS_SLICES); do ln -sfn slice $(PHYS)/func/$$slice; done
	$(call phys_ir_run,$(@D),$(PHYS_TOP_IR) PHYS_LOAD=func PHYS_DEF=$(PHYS_TOP)/final.def PHYS_SPEF= \
	  PHYS_POWER_TSV=$< PHYS_ACTIVITY=none PHYS_SLICE_LOADS=$(PHYS)/func PHYS_LIMIT_PCT=)

# Current density of every run, against the DC limits of the technology LEF
PHYS_DENSITY_RUNS = $(addprefix shift/,$(PHYS_SLICES) top) func/slice func/top
check-current-density: $(foreach run,$(PHYS_DENSITY_RUNS),$(PHYS)/$(run)/density.passed)

$(PHYS)/%/density.passed: $(PHYS)/%/drop.txt checks/physical/current_density.py $(TECH_LEF)
	rm -f $@
	$(PYTHON) checks/physical/current_density.py --lef $(TECH_LEF) --shapes $(@D)/shapes.txt \
	  --net $(POWER_NET) $(@D)/$(POWER_NET).current.csv --net $(GROUND_NET) $(@D)/$(GROUND_NET).current.csv \
	  --fraction $(PHYS_DENSITY_FRACTION) --report $(@D)/density.rpt
	touch $@

# Bad inputs
# Each check runs once on a broken copy of a level or on a scaled load, and passes here only if
# it fails with the expected message.
PHYS_CASES := $(PHYS)/cases
check-physical-cases: $(addprefix $(PHYS_CASES)/,hold_renamed.caught hold_delay_cells.caught utilization.caught channels.caught \
  slice_ir.caught top_ir.caught taps.caught density.caught)

# $(1) case script, $(2) LEF views, $(3) level's DEF, $(4) broken DEF
define phys_case_edit
$(4): $(3) tests/cases/$(1) $(PHYS_HOLD_RECORD_hsw_slice)
	@mkdir -p $$(@D)
	PHYS_LEFS="$(2)" PHYS_DEF=$(3) PHYS_CASE_DEF=$$@ PHYS_SLICE_MASTER=$(PHYS_SLICE_MASTER) \
	  PHYS_HOLD_RECORD=$(PHYS_HOLD_RECORD_hsw_slice) \
	  $(PHYS_RUN) tests/cases/$(1) > $$@.log 2>&1 || { tail -n 5 $$@.log; exit 1; }
endef
$(eval $(call phys_case_edit,physical_hold_renamed.tcl,$(PHYS_SLICE_LEFS),$(PHYS_SLICE)/final.def,$(PHYS_CASES)/hold_renamed.def))
$(eval $(call phys_case_edit,physical_hold_delay_cells.tcl,$(PHYS_SLICE_LEFS),$(PHYS_SLICE)/final.def,$(PHYS_CASES)/hold_delay_cells.def))
$(eval $(call phys_case_edit,physical_short_core.tcl,$(PHYS_SLICE_LEFS),$(PHYS_SLICE)/final.def,$(PHYS_CASES)/short_core.def))
$(eval $(call phys_case_edit,physical_wide_channel.tcl,$(PHYS_TOP_LEFS),$(PHYS_TOP)/final.def,$(PHYS_CASES)/wide_channel.def))
$(eval $(call phys_case_edit,physical_one_supply_pin.tcl,$(PHYS_SLICE_LEFS),$(PHYS_SLICE)/final.def,$(PHYS_CASES)/one_supply_pin.def))
$(eval $(call phys_case_edit,physical_two_taps.tcl,$(PHYS_TOP_LEFS),$(PHYS_TOP)/final.def,$(PHYS_CASES)/two_taps.def))

# $(1) case, $(2) check script, $(3) LEF views, $(4) broken DEF, $(5) expected message
define phys_area_case
$(PHYS_CASES)/$(1).caught: $(4) checks/physical/$(2).tcl
	rm -f $$@
	if PHYS_LEFS="$(3)" PHYS_DEF=$(4) PHYS_REPORT=$(PHYS_CASES)/$(1).rpt $(PHYS_AREA_SETTINGS) \
	    PHYS_HOLD_RECORD=$(PHYS_HOLD_RECORD_hsw_slice) \
	    $(PHYS_RUN) checks/physical/$(2).tcl > $(PHYS_CASES)/$(1).log 2>&1; then \
	  echo "$(2) passed $(4)"; exit 1; fi
	grep "$(5)" $(PHYS_CASES)/$(1).log
	touch $$@
endef
$(eval $(call phys_area_case,hold_renamed,hold_buffers,$(PHYS_SLICE_LEFS),$(PHYS_CASES)/hold_renamed.def,recorded hold cells are not in))
$(eval $(call phys_area_case,hold_delay_cells,hold_buffers,$(PHYS_SLICE_LEFS),$(PHYS_CASES)/hold_delay_cells.def,^MISS: hold buffers take))
$(eval $(call phys_area_case,utilization,utilization,$(PHYS_SLICE_LEFS),$(PHYS_CASES)/short_core.def,^MISS: utilization))
$(eval $(call phys_area_case,channels,channels,$(PHYS_TOP_LEFS),$(PHYS_CASES)/wide_channel.def,^MISS: channel between u_slice1 and u_slice2))

# The slice fed over one supply pin of each net
$(PHYS_CASES)/slice_ir.caught: $(PHYS_CASES)/one_supply_pin.def $(PHYS_SLICE)/final.spef $(PHYS_SCRIPTS)
	rm -f $@
	@mkdir -p $(PHYS_CASES)/slice_ir
	if $(PHYS_IR_SETTINGS) $(PHYS_SLICE_IR) PHYS_LOAD=shift PHYS_DEF=$< PHYS_SPEF=$(PHYS_SLICE)/final.spef \
	    PHYS_ACTIVITY=standin PHYS_LIMIT_PCT=$(PHYS_SLICE_IR_PCT) PHYS_OUT=$(PHYS_CASES)/slice_ir \
	    PHYS_REPORT=$(PHYS_CASES)/slice_ir/ir.rpt $(PHYS_RUN) checks/physical/ir.tcl > $(PHYS_CASES)/slice_ir.log 2>&1; then \
	  echo "the IR check passed a slice fed over one pin"; exit 1; fi
	grep "^MISS: VDD drop .* at cells" $(PHYS_CASES)/slice_ir.log
	touch $@

# The top with every slice drawing ten times its stand-in current
$(PHYS_CASES)/heavy/%/drop.txt: $(PHYS)/standin/slice/drop.txt tests/cases/physical_heavy_slices.awk
	@mkdir -p $(@D)
	for net in $(POWER_NET) $(GROUND_NET); do \
	  awk -f tests/cases/physical_heavy_slices.awk $(PHYS)/standin/slice/$$net.loads > $(@D)/$$net.loads; done
	cp $(PHYS)/standin/slice/drop.txt $@

$(PHYS_CASES)/top_ir.caught: $(foreach slice,$(PHYS_SLICES),$(PHYS_CASES)/heavy/$(slice)/drop.txt) \
    $(PHYS_TOP)/final.def $(PHYS_TOP)/final.spef $(PHYS_SLICE)/views/hsw_slice.lef $(PHYS_SCRIPTS)
	rm -f $@
	@mkdir -p $(PHYS_CASES)/top_ir
	if $(PHYS_IR_SETTINGS) $(PHYS_TOP_IR) PHYS_LOAD=shift PHYS_DEF=$(PHYS_TOP)/final.def PHYS_SPEF=$(PHYS_TOP)/final.spef \
	    PHYS_ACTIVITY=standin PHYS_SLICE_LOADS=$(PHYS_CASES)/heavy PHYS_LIMIT_PCT=$(PHYS_TOP_IR_PCT) \
	    PHYS_OUT=$(PHYS_CASES)/top_ir PHYS_REPORT=$(PHYS_CASES)/top_ir/ir.rpt \
	    $(PHYS_RUN) checks/physical/ir.tcl > $(PHYS_CASES)/top_ir.log 2>&1; then \
	  echo "the IR check passed slices at ten times their current"; exit 1; fi
	grep "^MISS: VDD drop .* at u_slice" $(PHYS_CASES)/top_ir.log
	touch $@

# The top with two of its six VDD taps removed
$(PHYS_CASES)/taps.caught: $(PHYS_CASES)/two_taps.def $(foreach slice,$(PHYS_SLICES),$(PHYS_CASES)/heavy/$(slice)/drop.txt) \
    $(PHYS_TOP)/final.spef $(PHYS_SCRIPTS)
	rm -f $@
	@mkdir -p $(PHYS_CASES)/taps
	if $(PHYS_IR_SETTINGS) $(PHYS_TOP_IR) PHYS_LOAD=shift PHYS_DEF=$< PHYS_SPEF=$(PHYS_TOP)/final.spef \
	    PHYS_ACTIVITY=standin PHYS_SLICE_LOADS=$(PHYS_CASES)/heavy PHYS_LIMIT_PCT=$(PHYS_TOP_IR_PCT) \
	    PHYS_OUT=$(PHYS_CASES)/taps PHYS_REPORT=$(PHYS_CASES)/taps/ir.rpt \
	    $(PHYS_RUN) checks/physical/ir.tcl > $(PHYS_CASES)/taps.log 2>&1; then \
	  echo "the IR check passed a top with four VDD taps"; exit 1; fi
	grep "^MISS: 2 taps of VDD on the north edge, not 3" $(PHYS_CASES)/taps.log
	touch $@

# The stand-in slice's currents, scaled up
$(PHYS_CASES)/density.caught: $(PHYS)/standin/slice/drop.txt tests/cases/physical_heavy_currents.awk \
    checks/physical/current_density.py
	rm -f $@
	@mkdir -p $(PHYS_CASES)/density
	for net in $(POWER_NET) $(GROUND_NET); do \
	  awk -f tests/cases/physical_heavy_currents.awk $(PHYS)/standin/slice/$$net.current.csv > $(PHYS_CASES)/density/$$net.current.csv; done
	if $(PYTHON) checks/physical/current_density.py --lef $(TECH_LEF) --shapes $(PHYS)/standin/slice/shapes.txt \
	    --net $(POWER_NET) $(PHYS_CASES)/density/$(POWER_NET).current.csv \
	    --net $(GROUND_NET) $(PHYS_CASES)/density/$(GROUND_NET).current.csv \
	    --fraction $(PHYS_DENSITY_FRACTION) --report $(PHYS_CASES)/density/density.rpt > $(PHYS_CASES)/density.log 2>&1; then \
	  echo "the current-density check passed scaled-up currents"; exit 1; fi
	grep "^MISS: VDD Metal1 at .* of its DC limit" $(PHYS_CASES)/density.log
	touch $@
