# Report of the clock gates of each routed level: place against their registers, fanout and clock
# arrival beside that of the free registers (slow corner, functional constraints). It fails on a
# gate that clocks no register and on a level without gates.

CLOCK_GATES := $(BUILD)/checks/clock_gates

# The routed levels and their constraints. Another release names its build and constraints here,
# and the top then reads that build's slice views.
CLOCK_GATES_FROM ?= $(BUILD)
CLOCK_GATES_CONSTRAINTS ?= constraints
CLOCK_GATES_LAYOUT = $(CLOCK_GATES_FROM)/$(LEVEL)
CLOCK_GATES_VIEWS = $(patsubst $(SLICE)/views/%,$(CLOCK_GATES_FROM)/hsw_slice/views/%,$(1))

.PHONY: clock-gates

clock-gates: checks/clock_gates.tcl $(CLOCK_GATES_LAYOUT)/final.def $(CLOCK_GATES_LAYOUT)/final.spef
	@mkdir -p $(CLOCK_GATES)
	CLOCK_GATES_LEFS="$(call CLOCK_GATES_VIEWS,$(LEF_FILES))" CLOCK_GATES_LIBS="$(call CLOCK_GATES_VIEWS,$(LIB_SLOW))" \
	CLOCK_GATES_DEF=$(CLOCK_GATES_LAYOUT)/final.def CLOCK_GATES_SPEF=$(CLOCK_GATES_LAYOUT)/final.spef \
	CLOCK_GATES_SDC=$(CLOCK_GATES_CONSTRAINTS)/$(LEVEL)/func.sdc CLOCK_GATES_CELL=sg13g2_slgcp_1 \
	CLOCK_GATES_REPORT=$(CLOCK_GATES)/$(LEVEL).rpt \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit checks/clock_gates.tcl 2>&1 | tee $(CLOCK_GATES)/$(LEVEL).log
	grep -q "^CLOCK GATES " $(CLOCK_GATES)/$(LEVEL).log
	cat $(CLOCK_GATES)/$(LEVEL).rpt
