# Hand-off of a routed level for chip integration, in build/handoff/LEVEL

HANDOFF_ROOT ?= $(BUILD)/handoff
HANDOFF := $(HANDOFF_ROOT)/$(LEVEL)

# The routed levels, their views and stitching reports come from this build, and the hand-off's
# own sessions work and log in it. HANDOFF_RELEASE, when given, names the release in the hand-off's
# SOURCE and constraint headers, with HANDOFF_RELEASE_NOTE beside it.
HANDOFF_FROM ?= $(BUILD)
HANDOFF_RUNS ?= $(BUILD)
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_REPORTS_hsw_slice ?= $(HANDOFF_FROM)/hsw_slice/reports
HANDOFF_REPORTS_hsw_top ?= $(HANDOFF_FROM)/hsw_top/reports
HANDOFF_VIEWS_hsw_slice ?= $(HANDOFF_FROM)/hsw_slice/views
HANDOFF_VIEWS_hsw_top ?= $(HANDOFF_FROM)/hsw_top/views
HANDOFF_RELEASE ?=
HANDOFF_RELEASE_NOTE ?=
HANDOFF_PASSED = HANDOFF_FROM HANDOFF_RUNS HANDOFF_CONSTRAINTS HANDOFF_REPORTS_hsw_slice HANDOFF_VIEWS_hsw_slice \
  HANDOFF_RELEASE HANDOFF_RELEASE_NOTE
HANDOFF_LAYOUT := $(HANDOFF_FROM)/$(LEVEL)
HANDOFF_VIEWS := $(HANDOFF_VIEWS_$(LEVEL))
HANDOFF_REPORTS := $(HANDOFF_REPORTS_$(LEVEL))
HANDOFF_SDC_DIR := $(HANDOFF_CONSTRAINTS)/$(LEVEL)
HANDOFF_LEF_FILES = $(patsubst $(SLICE)/views/%,$(HANDOFF_VIEWS_hsw_slice)/%,$(LEF_FILES))
HANDOFF_WORK := $(HANDOFF_RUNS)/$(LEVEL)/handoff
HANDOFF_LOGS := $(HANDOFF_RUNS)/$(LEVEL)/logs
$(shell mkdir -p $(HANDOFF_LOGS))
# threads of each session; with make -j2, give 1
HANDOFF_THREADS ?= 2
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := slow typ fast
STA ?= sta

# RC corners: the extraction rules are nominal, and max and min RC scale the capacitance.
HANDOFF_RC_SCALE_slow = 1.12
HANDOFF_RC_SCALE_typ = 1.0
HANDOFF_RC_SCALE_fast = 0.88

# The top is timed with the slice's handed-off views, so its hand-off follows the slice's.
ifeq ($(LEVEL),hsw_top)
HANDOFF_SLICE := $(HANDOFF_ROOT)/hsw_slice
HANDOFF_SLICE_LIBERTY = $(HANDOFF_SLICE)/hsw_slice_$(1).lib
HANDOFF_SLICE_CHAINS := $(shell sed -n 's/.*SLICE_CHAINS *= *\([0-9]*\).*/\1/p' rtl/hsw_pkg.sv)
HANDOFF_CHAINS := $(shell echo $$(( $(SCAN_CHAINS) + $(CHECK_MACRO_COUNT) * $(HANDOFF_SLICE_CHAINS) )))
HANDOFF_SCAN_GROUPS = hsw_top u_slice0 u_slice1 u_slice2 u_slice3
HANDOFF_SCAN_INPUTS = $(HANDOFF_SLICE)/hsw_slice.v $(HANDOFF_REPORTS_hsw_slice)/scan_chains.rpt
HANDOFF_SCAN_OPTIONS = --slice-design hsw_slice --slice-netlist $(HANDOFF_SLICE)/hsw_slice.v \
  --slice-stitching $(HANDOFF_REPORTS_hsw_slice)/scan_chains.rpt --slice-chains $(HANDOFF_SLICE_CHAINS) \
  --groups $(HANDOFF_SCAN_GROUPS)
HANDOFF_SUPPLY_SHAPES = $(words $(filter-out N% S%,$(PDN_TAPS)))
# the bad input of handoff-check-case: this mode's constraints at slow without this clock
HANDOFF_CASE_MODE = shift
HANDOFF_CASE_CLOCK = test_clk3

$(HANDOFF_SLICE)/hsw_slice.v $(HANDOFF_SLICE)/hsw_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/hsw_slice_$(corner).lib) &: FORCE
	$(MAKE) --no-print-directory LEVEL=hsw_slice BUILD=$(BUILD) HANDOFF_ROOT=$(HANDOFF_ROOT) \
	  $(foreach name,$(HANDOFF_PASSED),'$(name)=$($(name))') MAKEOVERRIDES= handoff
else
HANDOFF_SLICE_LIBERTY =
HANDOFF_CHAINS := $(SCAN_CHAINS)
HANDOFF_SCAN_INPUTS =
HANDOFF_SCAN_OPTIONS =
HANDOFF_SUPPLY_SHAPES = 0
HANDOFF_CASE_MODE = func
HANDOFF_CASE_CLOCK = clk
endif
HANDOFF_LIBERTY_slow = $(SC_LIB_SLOW) $(SRAM_LIB_SLOW) $(call HANDOFF_SLICE_LIBERTY,slow)
HANDOFF_LIBERTY_typ = $(SC_LIB_TYP) $(SRAM_LIB_TYP) $(call HANDOFF_SLICE_LIBERTY,typ)
HANDOFF_LIBERTY_fast = $(SC_LIB_FAST) $(SRAM_LIB_FAST) $(call HANDOFF_SLICE_LIBERTY,fast)

HANDOFF_SDC_FILES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/$(DESIGN)_$(mode)_$(corner).sdc))
HANDOFF_FILES := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).def $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_pg.v \
  $(HANDOFF)/$(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(DESIGN)_$(corner).spef) $(HANDOFF_SDC_FILES) \
  $(HANDOFF)/scan/$(DESIGN)_scan.json $(HANDOFF)/views_check.rpt
HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

.PHONY: handoff handoff-check handoff-check-case handoff-views-case handoff-scan-case handoff-sdc-case \
  handoff-protocol-case handoff-cases

# Everything is made anew when the routed level changes; the folder then holds these files alone.
handoff: THREADS = $(HANDOFF_THREADS)
handoff: $(HANDOFF_FILES) flow/handoff/readme.py flow/handoff/protocol_$(LEVEL).json
	find $(HANDOFF) -type f $(foreach file,$(HANDOFF_FILES),! -path $(file)) -delete
	{ $(if $(HANDOFF_RELEASE),echo "release $(HANDOFF_RELEASE): $(HANDOFF_RELEASE_NOTE)";) echo "commit $$(git rev-parse HEAD)"; \
	  changes=$$(git status --porcelain --untracked-files=no); \
	  if [ -n "$$changes" ]; then echo "The work tree had changes to committed files:"; echo "$$changes"; \
	  else echo "The work tree had no changes to committed files."; fi; } > $(HANDOFF)/SOURCE
	$(PYTHON) flow/handoff/readme.py --design $(DESIGN) --folder $(HANDOFF) --protocol flow/handoff/protocol_$(LEVEL).json \
	  --scan $(HANDOFF)/scan/$(DESIGN)_scan.json --sdc $(HANDOFF)/sdc \
	  --rc-scales "$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_RC_SCALE_$(corner)))" \
	  $(if $(HANDOFF_SLICE),--slice-folder ../hsw_slice)
	cd $(HANDOFF) && find . -type f ! -name MANIFEST.sha256 | sed 's|^\./||' | sort | xargs sha256sum > MANIFEST.sha256
	cat $(HANDOFF)/SOURCE
	wc -l $(HANDOFF)/MANIFEST.sha256

# layout, netlist and views as the flow left them
$(HANDOFF_LAYOUT)/final.v: $(HANDOFF_LAYOUT)/final.odb
	test -s $@

$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_LAYOUT)/final.gds
$(HANDOFF)/$(DESIGN).def: $(HANDOFF_LAYOUT)/final.def
$(HANDOFF)/$(DESIGN).v: $(HANDOFF_LAYOUT)/final.v
$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_VIEWS)/$(DESIGN).lef
$(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).def $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).lef:
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF_VIEWS)/$(DESIGN)_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The layout tool reads the routed database, which openroad cannot. It keeps its run record in
# $(B)/logs, which here is the hand-off's own.
$(HANDOFF)/$(DESIGN)_pg.v: private B := $(HANDOFF_RUNS)/$(LEVEL)
$(HANDOFF)/$(DESIGN)_pg.v: private STAGE = handoff_netlist
$(HANDOFF)/$(DESIGN)_pg.v: private RUN = handoff_netlist
$(HANDOFF)/$(DESIGN)_pg.v: private STAGE_SCRIPT = flow/handoff/power_netlist.tcl
$(HANDOFF)/$(DESIGN)_pg.v: private THREADS = $(HANDOFF_THREADS)
$(HANDOFF)/$(DESIGN)_pg.v: $(HANDOFF_LAYOUT)/final.odb flow/handoff/power_netlist.tcl
	@mkdir -p $(@D)
	LEF_FILES="$(HANDOFF_LEF_FILES)" STAGE_INPUT=$< STAGE_OUTPUT=$@ $(PNR_RUN) > $(HANDOFF_LOGS)/handoff_netlist.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/handoff_netlist.log; exit 1; }
	grep -q "\.VDD(" $@

# Parasitics and constraints of each corner. OpenRCX in openroad extracts as sign-off does, from the
# DEF that the finish stage writes beside the database.
define handoff_corner
$(HANDOFF)/spef/$(DESIGN)_$(1).spef: $(HANDOFF_LAYOUT)/final.def flow/handoff/extract.tcl $(EXTRACTION_RULES) $(HANDOFF_LEF_FILES)
	@mkdir -p $$(@D)
	HANDOFF_LEFS="$(HANDOFF_LEF_FILES)" HANDOFF_DEF=$(HANDOFF_LAYOUT)/final.def HANDOFF_RC_SCALE=$(HANDOFF_RC_SCALE_$(1)) HANDOFF_OUT=$$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/extract.tcl > $(HANDOFF_LOGS)/handoff_spef_$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/handoff_spef_$(1).log; exit 1; }
	grep -q "^\*D_NET" $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

define handoff_sdc
$(HANDOFF_WORK)/sdc/$(1)_$(2).sdc: $(HANDOFF_LAYOUT)/final.def $(HANDOFF)/spef/$(DESIGN)_$(2).spef flow/handoff/write_sdc.tcl \
  $(HANDOFF_SDC_DIR)/$(1).sdc $(wildcard $(HANDOFF_SDC_DIR)/*.tcl $(HANDOFF_CONSTRAINTS)/*.tcl) $(HANDOFF_LIBERTY_$(2))
	@mkdir -p $$(@D)
	HANDOFF_LEFS="$(HANDOFF_LEF_FILES)" HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$(2))" HANDOFF_DEF=$(HANDOFF_LAYOUT)/final.def \
	HANDOFF_SPEF=$(HANDOFF)/spef/$(DESIGN)_$(2).spef HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$(1).sdc HANDOFF_OUT=$$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/write_sdc.tcl > $(HANDOFF_LOGS)/handoff_sdc_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/handoff_sdc_$(1)_$(2).log; exit 1; }
	test -s $$@

$(HANDOFF)/sdc/$(DESIGN)_$(1)_$(2).sdc: $(HANDOFF_WORK)/sdc/$(1)_$(2).sdc flow/handoff/clean_sdc.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/handoff/clean_sdc.py --raw $$< --out $$@ \
	  --header "$(DESIGN), mode $(1), $(2) corner: constraints/$(LEVEL)/$(1).sdc$(if $(HANDOFF_RELEASE), of release $(HANDOFF_RELEASE)) as the timer holds it on the routed level.|Written by flow/handoff/write_sdc.tcl and flow/handoff/clean_sdc.py (make handoff)."
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# Scan chains from the routed netlists, against the stitching reports
$(HANDOFF)/scan/$(DESIGN)_scan.json: $(HANDOFF)/$(DESIGN).v $(HANDOFF_REPORTS)/scan_chains.rpt $(HANDOFF_SCAN_INPUTS) \
  flow/handoff/scan_chains.py flow/handoff/netlist.py flow/handoff/lef.py flow/handoff/protocol_$(LEVEL).json
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff/scan_chains.py --design $(DESIGN) --netlist $< --stitching $(HANDOFF_REPORTS)/scan_chains.rpt \
	  --lef $(SC_LEF) $(SRAM_LEF) $(if $(HANDOFF_SLICE),$(HANDOFF_SLICE)/hsw_slice.lef) --scan-cell $(SCAN_SWAP_TO) \
	  --chains $(HANDOFF_CHAINS) --max-length $(SCAN_MAX_LENGTH) $(HANDOFF_SCAN_OPTIONS) \
	  --protocol flow/handoff/protocol_$(LEVEL).json --out $@ > $(HANDOFF_LOGS)/handoff_scan.log 2>&1 \
	  || { cat $(HANDOFF_LOGS)/handoff_scan.log; exit 1; }
	tail -n 1 $(HANDOFF_LOGS)/handoff_scan.log

# The abstract and the timing views against the netlist and the flow's settings
HANDOFF_VIEW_CHECK = $(PYTHON) flow/handoff/check_views.py --design $(DESIGN) --tech-lef $(TECH_LEF) \
  --pin-sides "$(CHECK_PIN_SIDES)" --pin-layer-h $(FLOOR_PIN_LAYER_H) --pin-layer-v $(FLOOR_PIN_LAYER_V) \
  --top-layer $(CHECK_TOP_LAYER) --supply-layer $(CHECK_SUPPLY_LAYER) --supply-shapes $(HANDOFF_SUPPLY_SHAPES) \
  --clocks $(CLOCK_PORT)
$(HANDOFF)/views_check.rpt: $(HANDOFF)/$(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib) \
  $(HANDOFF)/$(DESIGN).v flow/handoff/check_views.py flow/handoff/lef.py flow/handoff/netlist.py
	$(HANDOFF_VIEW_CHECK) --lef $(HANDOFF)/$(DESIGN).lef --netlist $(HANDOFF)/$(DESIGN).v \
	  --liberty $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF)/$(DESIGN)_$(corner).lib) --report $@.new
	mv $@.new $@

# Timing of the hand-off alone in plain sta against a reference session on the committed
# constraints, each mode and corner in a session of its own, equal within 1 ps
HANDOFF_CHECK := $(HANDOFF_WORK)/check
HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

# one session: $(1) mode, $(2) corner, $(3) result, $(4) constraints, $(5) LEFs for a reference session
define handoff_timing
	@mkdir -p $(dir $(3))
	HANDOFF_LEFS="$(5)" HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$(2))" HANDOFF_NETLIST=$(HANDOFF)/$(DESIGN).v \
	HANDOFF_SPEF=$(HANDOFF)/spef/$(DESIGN)_$(2).spef HANDOFF_SDC=$(4) HANDOFF_RESULT=$(3) \
	  $(if $(5),$(HANDOFF_OPENROAD),$(STA) -no_init -no_splash -threads 1 -exit) flow/handoff/timing.tcl \
	  > $(basename $(3)).log 2>&1 || { tail -n 20 $(basename $(3)).log; exit 1; }
endef

define handoff_session
$(HANDOFF_CHECK)/reference/$(1)_$(2).txt: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/spef/$(DESIGN)_$(2).spef flow/handoff/timing.tcl \
  $(HANDOFF_SDC_DIR)/$(1).sdc $(wildcard $(HANDOFF_SDC_DIR)/*.tcl $(HANDOFF_CONSTRAINTS)/*.tcl) $(HANDOFF_LIBERTY_$(2))
	$$(call handoff_timing,$(1),$(2),$$@,$(HANDOFF_SDC_DIR)/$(1).sdc,$(HANDOFF_LEF_FILES))

$(HANDOFF_CHECK)/handoff/$(1)_$(2).txt: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/spef/$(DESIGN)_$(2).spef flow/handoff/timing.tcl \
  $(HANDOFF)/sdc/$(DESIGN)_$(1)_$(2).sdc $(HANDOFF_LIBERTY_$(2))
	$$(call handoff_timing,$(1),$(2),$$@,$(HANDOFF)/sdc/$(DESIGN)_$(1)_$(2).sdc,)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_session,$(mode),$(corner)))))

handoff-check: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_CHECK)/reference/$(session).txt $(HANDOFF_CHECK)/handoff/$(session).txt) \
  flow/handoff/compare_timing.py
	$(PYTHON) flow/handoff/compare_timing.py --reference $(HANDOFF_CHECK)/reference --handoff $(HANDOFF_CHECK)/handoff \
	  --sessions $(HANDOFF_SESSIONS) --report $(HANDOFF_CHECK)/compare.rpt

# The checks, each once on a bad input that it must reject
HANDOFF_CASES := $(HANDOFF_WORK)/cases
handoff-cases: handoff-check-case handoff-views-case handoff-scan-case handoff-sdc-case handoff-protocol-case

handoff-check-case: $(HANDOFF_CHECK)/reference/$(HANDOFF_CASE_MODE)_slow.txt $(HANDOFF)/sdc/$(DESIGN)_$(HANDOFF_CASE_MODE)_slow.sdc \
  tests/cases/handoff_drop_clock.py flow/handoff/timing.tcl flow/handoff/compare_timing.py
	rm -rf $(HANDOFF_CASES)/check && mkdir -p $(HANDOFF_CASES)/check/reference
	cp $(HANDOFF_CHECK)/reference/$(HANDOFF_CASE_MODE)_slow.txt $(HANDOFF_CHECK)/reference/$(HANDOFF_CASE_MODE)_slow.log \
	  $(HANDOFF_CASES)/check/reference/
	$(PYTHON) tests/cases/handoff_drop_clock.py $(HANDOFF)/sdc/$(DESIGN)_$(HANDOFF_CASE_MODE)_slow.sdc \
	  $(HANDOFF_CASE_CLOCK) $(HANDOFF_CASES)/check/dropped.sdc
	$(call handoff_timing,$(HANDOFF_CASE_MODE),slow,$(HANDOFF_CASES)/check/handoff/$(HANDOFF_CASE_MODE)_slow.txt,$(HANDOFF_CASES)/check/dropped.sdc,)
	if $(PYTHON) flow/handoff/compare_timing.py --reference $(HANDOFF_CASES)/check/reference \
	    --handoff $(HANDOFF_CASES)/check/handoff --sessions $(HANDOFF_CASE_MODE)_slow \
	    --report $(HANDOFF_CASES)/check/compare.rpt > /dev/null; then \
	  echo "handoff-check passed constraints without $(HANDOFF_CASE_CLOCK)"; exit 1; fi
	grep -q "^MISMATCH: $(HANDOFF_CASE_MODE)_slow: .* of $(HANDOFF_CASE_CLOCK)[_a-z0-9]* is timed in the reference only" $(HANDOFF_CASES)/check/compare.rpt
	grep "^MISMATCH\|^handoff-check" $(HANDOFF_CASES)/check/compare.rpt

handoff-views-case: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_slow.lib $(HANDOFF)/$(DESIGN).v \
  tests/cases/handoff_broken_views.py flow/handoff/check_views.py
	rm -rf $(HANDOFF_CASES)/views && mkdir -p $(HANDOFF_CASES)/views
	$(PYTHON) tests/cases/handoff_broken_views.py $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_slow.lib \
	  $(HANDOFF_CASES)/views $(firstword $(CLOCK_PORT))
	if $(HANDOFF_VIEW_CHECK) --lef $(HANDOFF_CASES)/views/$(DESIGN).lef --netlist $(HANDOFF)/$(DESIGN).v \
	    --liberty slow=$(HANDOFF_CASES)/views/$(DESIGN)_slow.lib --report $(HANDOFF_CASES)/views/views.rpt > /dev/null; then \
	  echo "the view check passed broken views"; exit 1; fi
	grep -q "^GAP: pin .* has no ANTENNAGATEAREA" $(HANDOFF_CASES)/views/views.rpt
	grep -q "^GAP: pin .* is on the inside edge" $(HANDOFF_CASES)/views/views.rpt
	grep -q "^GAP: .* is not closed over the whole block" $(HANDOFF_CASES)/views/views.rpt
	grep -q "^GAP: slow: clock pin $(firstword $(CLOCK_PORT)) has no max_clock_tree_path" $(HANDOFF_CASES)/views/views.rpt
	grep "^GAP\|^views:" $(HANDOFF_CASES)/views/views.rpt

handoff-scan-case: $(HANDOFF)/$(DESIGN).v $(HANDOFF_REPORTS)/scan_chains.rpt $(HANDOFF_SCAN_INPUTS) tests/cases/handoff_long_chain.py \
  flow/handoff/scan_chains.py
	rm -rf $(HANDOFF_CASES)/scan && mkdir -p $(HANDOFF_CASES)/scan
	$(PYTHON) tests/cases/handoff_long_chain.py $(HANDOFF_REPORTS)/scan_chains.rpt 0 $(HANDOFF_CASES)/scan/scan_chains.rpt
	if $(PYTHON) flow/handoff/scan_chains.py --design $(DESIGN) --netlist $(HANDOFF)/$(DESIGN).v \
	    --stitching $(HANDOFF_CASES)/scan/scan_chains.rpt \
	    --lef $(SC_LEF) $(SRAM_LEF) $(if $(HANDOFF_SLICE),$(HANDOFF_SLICE)/hsw_slice.lef) --scan-cell $(SCAN_SWAP_TO) \
	    --chains $(HANDOFF_CHAINS) --max-length $(SCAN_MAX_LENGTH) $(HANDOFF_SCAN_OPTIONS) \
	    --protocol flow/handoff/protocol_$(LEVEL).json --out $(HANDOFF_CASES)/scan/scan.json > $(HANDOFF_CASES)/scan/scan.log 2>&1; then \
	  echo "the scan trace passed a stitching report with a longer chain"; exit 1; fi
	grep -q "^FAULT: $(DESIGN): chain 0 has [0-9]* flops in the netlist and [0-9]* in $(HANDOFF_CASES)/scan/scan_chains.rpt" $(HANDOFF_CASES)/scan/scan.log
	grep "^FAULT\|^scan:" $(HANDOFF_CASES)/scan/scan.log

# the committed constraints source the machine's helper, which the hand-off must not
handoff-sdc-case: $(HANDOFF_SDC_DIR)/func.sdc flow/handoff/clean_sdc.py
	mkdir -p $(HANDOFF_CASES)
	if $(PYTHON) flow/handoff/clean_sdc.py --raw $(dir $<)common.tcl --out $(HANDOFF_CASES)/common.sdc --header case \
	    > $(HANDOFF_CASES)/sdc.log 2>&1; then echo "clean_sdc passed a file that sources the machine's helper"; exit 1; fi
	grep -q "^SDC REFERS TO THE MACHINE OR IS INCOMPLETE: .*: line [0-9]*: source /opt/signoff/sdc.tcl" $(HANDOFF_CASES)/sdc.log
	grep "^SDC REFERS" $(HANDOFF_CASES)/sdc.log

# the test protocol against the handed-off constraints, with one test clock 5 ns late
handoff-protocol-case: $(HANDOFF_SDC_FILES) $(HANDOFF)/scan/$(DESIGN)_scan.json tests/cases/handoff_late_edge.py flow/handoff/readme.py
	rm -rf $(HANDOFF_CASES)/protocol && mkdir -p $(HANDOFF_CASES)/protocol
	$(PYTHON) tests/cases/handoff_late_edge.py flow/handoff/protocol_$(LEVEL).json $(HANDOFF_CASES)/protocol/protocol.json
	if $(PYTHON) flow/handoff/readme.py --design $(DESIGN) --folder $(HANDOFF_CASES)/protocol \
	    --protocol $(HANDOFF_CASES)/protocol/protocol.json --scan $(HANDOFF)/scan/$(DESIGN)_scan.json --sdc $(HANDOFF)/sdc \
	    --rc-scales "$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_RC_SCALE_$(corner)))" > $(HANDOFF_CASES)/protocol/readme.log 2>&1; then \
	  echo "the README passed a protocol that the constraints contradict"; exit 1; fi
	grep -q "^PROTOCOL MISMATCH: shift: .* in the constraints, 50.0 ns with edges" $(HANDOFF_CASES)/protocol/readme.log
	grep "^PROTOCOL" $(HANDOFF_CASES)/protocol/readme.log
