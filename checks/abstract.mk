# The routed levels against release 1.1's abstract, which chip integration holds: outline, pins with
# their order, layers and shapes, macro and slice places, and the supply wiring. Once more on a
# slice whose first south pin is moved by one track, which must fail.

ABSTRACT := $(BUILD)/checks/abstract
ABSTRACT_SLICE_DEF ?= $(BUILD)/hsw_slice/final.def
ABSTRACT_TOP_DEF ?= $(BUILD)/hsw_top/final.def

.PHONY: check-abstract check-abstract-case

check-abstract: checks/abstract.py checks/release_1.1_slice.abstract checks/release_1.1_top.abstract
	@mkdir -p $(ABSTRACT)
	$(PYTHON) checks/abstract.py compare --def $(ABSTRACT_SLICE_DEF) --fixed 'RM_*' \
	  --reference checks/release_1.1_slice.abstract | tee $(ABSTRACT)/slice.txt
	$(PYTHON) checks/abstract.py compare --def $(ABSTRACT_TOP_DEF) --fixed 'hsw_slice' '*clock_buffer*' \
	  --reference checks/release_1.1_top.abstract | tee $(ABSTRACT)/top.txt
	$(MAKE) --no-print-directory check-abstract-case

check-abstract-case: checks/abstract.py checks/release_1.1_slice.abstract
	@mkdir -p $(ABSTRACT)/case
	pin=$$(awk '!/^#/ && $$4 < 1 { print $$1; exit }' flow/hsw_slice_pins.txt); \
	awk -v pin="$$pin" '$$1 == "-" && $$2 == pin { moving = 1 } \
	  moving && /FIXED \(/ { match($$0, /FIXED \( [0-9]+/); x = substr($$0, RSTART + 8, RLENGTH - 8); \
	    sub("FIXED \\( " x, "FIXED ( " (x + 480)); moving = 0 } { print }' $(ABSTRACT_SLICE_DEF) > $(ABSTRACT)/case/final.def
	! cmp -s $(ABSTRACT_SLICE_DEF) $(ABSTRACT)/case/final.def
	if $(PYTHON) checks/abstract.py compare --def $(ABSTRACT)/case/final.def --fixed 'RM_*' \
	    --reference checks/release_1.1_slice.abstract > $(ABSTRACT)/case/compare.txt; then \
	  echo "the comparison passed a slice with a moved pin"; exit 1; fi
	grep "^ABSTRACT FAIL: 1 lines of the reference differ" $(ABSTRACT)/case/compare.txt
