# Report of the clock gates of each routed level: place against their registers, fanout and clock
# arrival beside that of the free registers (slow corner, functional constraints). It fails on a
# gate that clocks no register and on a level without gates.

CLOCK_GATES := $(BUILD)/checks/clock_gates

.PHONY: clock-gates

clock-gates: checks/clock_gates.tcl $(B)/final.def $(B)/final.spef
	@mkdir -p $(CLOCK_GATES)
	CLOCK_GATES_LEFS="$(LEF_FILES)" CLOCK_GATES_LIBS="$(LIB_SLOW)" CLOCK_GATES_DEF=$(B)/final.def \
	CLOCK_GATES_SPEF=$(B)/final.spef CLOCK_GATES_SDC=constraints/$(LEVEL)/func.sdc CLOCK_GATES_CELL=sg13g2_slgcp_1 \
	CLOCK_GATES_REPORT=$(CLOCK_GATES)/$(LEVEL).rpt \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit checks/clock_gates.tcl 2>&1 | tee $(CLOCK_GATES)/$(LEVEL).log
	grep -q "^CLOCK GATES " $(CLOCK_GATES)/$(LEVEL).log
	cat $(CLOCK_GATES)/$(LEVEL).rpt
