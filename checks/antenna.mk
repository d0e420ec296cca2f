# Antenna ratios of the routed top's GDS, the slices' layouts merged in, under the strict copy of
# the kit's antenna deck

KLAYOUT ?= klayout
STRICT_ANTENNA_DIR ?= $(BUILD)/checks/antenna
STRICT_ANTENNA_GDS ?= $(BUILD)/hsw_top/final.gds
STRICT_ANTENNA_SLICE_GDS ?= $(BUILD)/hsw_slice/final.gds
STRICT_ANTENNA_SLICE_LEF ?= $(BUILD)/hsw_slice/views/hsw_slice.lef
STRICT_ANTENNA_TOP = hsw_top
ANTENNA_DIODE := $(call setting_of,hsw_top,ANTENNA_DIODE)
STRICT_ANTENNA_KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_ANTENNA_DECK := $(STRICT_ANTENNA_DIR)/strict_antenna.drc
STRICT_ANTENNA_SCRIPTS := $(wildcard checks/antenna/*.py)

# The deck takes every core unless told. Only its derived layers use the threads, and the net
# evaluations, most of the run, take one.
STRICT_ANTENNA_THREADS ?= 4
STRICT_ANTENNA_TIMEOUT ?= 3h

.PHONY: check-antenna check-antenna-case

check-antenna: $(STRICT_ANTENNA_DIR)/top/antenna.passed

# The strict deck, written from the kit's own at each run and never kept in the repository
$(STRICT_ANTENNA_DECK): $(STRICT_ANTENNA_KIT_DECKS)/antenna.drc $(STRICT_ANTENNA_KIT_DECKS)/sg13g2_tech_default.json \
    $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json checks/antenna/strict_deck.py
	@mkdir -p $(@D)
	$(PYTHON) checks/antenna/strict_deck.py --deck $< --out $@

# One run of the deck and its report: $(1) GDS, $(2) folder. The deck and the report read a copy,
# so that a layout run that rewrites the GDS meanwhile cannot mix two versions. KLayout takes a
# relative report path from the input's folder, so every path is given whole. A run that ends in
# an error or a time-out leaves an ERROR line in the log, which the report then fails on.
define antenna_run
	rm -rf $(2) && mkdir -p $(2)
	cp -p $(1) $(2)/input.gds
	timeout $(STRICT_ANTENNA_TIMEOUT) $(KLAYOUT) -b -r $(abspath $(STRICT_ANTENNA_DECK)) -rd input=$(abspath $(2))/input.gds \
	  -rd topcell=$(STRICT_ANTENNA_TOP) -rd threads=$(STRICT_ANTENNA_THREADS) -rd report=$(abspath $(2))/antenna.lyrdb \
	  -rd ratios=$(abspath $(2))/ratios.txt -rd log=$(abspath $(2))/deck.log > $(2)/klayout.log 2>&1 \
	  || echo "ERROR: KLayout ended with status $$?" >> $(2)/klayout.log
	$(GDS_PYTHON) checks/antenna/report.py --lyrdb $(2)/antenna.lyrdb --ratios $(2)/ratios.txt \
	  --log $(2)/klayout.log --gds $(2)/input.gds --source $(1) --top $(STRICT_ANTENNA_TOP) --out $(2)/antenna.rpt > /dev/null || true
	cat $(2)/antenna.rpt
endef

$(STRICT_ANTENNA_DIR)/top/antenna.passed: $(STRICT_ANTENNA_GDS) $(STRICT_ANTENNA_SLICE_GDS) $(STRICT_ANTENNA_DECK) $(STRICT_ANTENNA_SCRIPTS)
	$(call antenna_run,$(STRICT_ANTENNA_GDS),$(@D))
	tail -n 1 $(@D)/antenna.rpt | grep -qx "antenna: PASS"
	touch $@

# Bad input: the same GDS with every antenna diode taken out, the slices' and the top's, and one
# west input of a slice cut from the top's route and joined to a long TopMetal2 wire in the
# margin. The check must find the slice's gate behind that pin over the limit. The slices are
# tried in order, since the top's routing may leave no room for the wire beside one of them.
STRICT_ANTENNA_CASE_SLICES = u_slice0 u_slice1 u_slice2 u_slice3
STRICT_ANTENNA_CASE := $(STRICT_ANTENNA_DIR)/case

check-antenna-case: $(STRICT_ANTENNA_CASE)/no_diodes.gds $(STRICT_ANTENNA_DECK) $(STRICT_ANTENNA_SCRIPTS)
	$(call antenna_run,$<,$(STRICT_ANTENNA_CASE)/check)
	@if tail -n 1 $(STRICT_ANTENNA_CASE)/check/antenna.rpt | grep -qx "antenna: PASS"; then \
	  echo "check-antenna passed a GDS without antenna diodes and with a long wire on a slice input"; exit 1; fi
	! grep "^ERROR" $(STRICT_ANTENNA_CASE)/check/antenna.rpt
	tail -n 1 $(STRICT_ANTENNA_CASE)/check/antenna.rpt | grep -Ex "antenna: FAIL \([0-9]+ violations\)"
	grep -E "^  Ant\.b_TopMetal2 +at .* $$(cat $(STRICT_ANTENNA_CASE)/slice.txt)/" $(STRICT_ANTENNA_CASE)/check/antenna.rpt

$(STRICT_ANTENNA_CASE)/no_diodes.gds: $(STRICT_ANTENNA_GDS) $(STRICT_ANTENNA_SLICE_GDS) $(STRICT_ANTENNA_SLICE_LEF) tests/cases/antenna_no_diodes.py
	@mkdir -p $(@D)
	rm -f $(@D)/slice.txt
	for slice in $(STRICT_ANTENNA_CASE_SLICES); do \
	  if $(GDS_PYTHON) tests/cases/antenna_no_diodes.py --gds $(STRICT_ANTENNA_GDS) --top $(STRICT_ANTENNA_TOP) \
	      --diode $(ANTENNA_DIODE) --slice-instance $$slice --slice-lef $(STRICT_ANTENNA_SLICE_LEF) \
	      --out $@ > $(@D)/no_diodes_$$slice.log 2>&1; then echo $$slice > $(@D)/slice.txt; break; fi; \
	  tail -n 1 $(@D)/no_diodes_$$slice.log; \
	done
	test -s $(@D)/slice.txt || { echo "no slice had room for the case's wire"; rm -f $@; exit 1; }
	cat $(@D)/no_diodes_$$(cat $(@D)/slice.txt).log
