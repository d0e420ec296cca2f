# Own benches for the mutants that sign-off's bench leaves alive, three of the top and one of the
# slice, on the RTL and on a copy of rtl/ with each mutant patched in.

SURVIVORS := $(BUILD)/checks/survivors
SURVIVORS_TIMEOUT ?= 120
SURVIVORS_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# the folder that holds the rtl/ that the benches read and the mutants patch; another release names
# its patched copy here
SURVIVORS_ROOT ?= .
SURVIVORS_PERIOD = $(CORE_PERIOD)
SURVIVORS_INGRESS_RTL := rtl/hsw_pkg.sv rtl/hsw_clock_gate.sv rtl/hsw_ingress.sv
# +inverted gives the egress bench words that agree with the unread buffer's zeros, which must not
# lock diversity.
SURVIVORS_EGRESS_ARGS ?=
# The read mask's mutant shows in the peak of the window over the lost branch, but its zeros do not
# lock diversity, so no carrier locks and switches because of it (4 did under release 1.3's rule).
SURVIVORS_READ_SEEN_FOLLOWS ?= 0
SURVIVORS_INPUTS := checks/survivor_ingress.sv checks/survivor_egress.sv checks/survivor_select.sv checks/survivors.mk \
  $(addprefix $(SURVIVORS_ROOT)/,$(SURVIVORS_RTL)) $(SRAM_MODEL_FILES) $(SC_MODEL_FILES)

.PHONY: check-survivors check-survivors-case

check-survivors: $(SURVIVORS_INPUTS)
	rm -rf $(SURVIVORS)/rtl
	$(call survivors_files,$(SURVIVORS)/rtl,$(SURVIVORS_ROOT))
	$(call survivors_run,$(SURVIVORS)/rtl,ingress,survivor_ingress)
	$(call survivors_run,$(SURVIVORS)/rtl,egress,survivor_egress,$(SURVIVORS_EGRESS_ARGS))
	$(call survivors_run,$(SURVIVORS)/rtl,select,survivor_select)
	! grep "SURVIVOR .* FAIL" $(SURVIVORS)/rtl/ingress.log $(SURVIVORS)/rtl/egress.log $(SURVIVORS)/rtl/select.log
	grep -q "^SURVIVOR INGRESS rules: .*, each with the frame start already forgotten$$" $(SURVIVORS)/rtl/ingress.log
	grep -q "^SURVIVOR INGRESS short codewords: the frame start forgotten at the 9th codeword start (offset 128) in 3 frames$$" \
	  $(SURVIVORS)/rtl/ingress.log
	grep -q "^SURVIVOR INGRESS PASS$$" $(SURVIVORS)/rtl/ingress.log
	test $$(grep -c "^SURVIVOR EGRESS .*: SLICE_STATUS " $(SURVIVORS)/rtl/egress.log) -eq 3
	grep -q "^SURVIVOR EGRESS switch: every carrier sent diversity's copy of main's failing codeword$$" $(SURVIVORS)/rtl/egress.log
	grep -q "^SURVIVOR EGRESS PASS$$" $(SURVIVORS)/rtl/egress.log
	test $$(grep -c "^SURVIVOR SELECT .*: SLICE_STATUS " $(SURVIVORS)/rtl/select.log) -eq 3
	test $$(grep -c "^SURVIVOR SELECT carrier [02]: main stopped between codewords, no pause inside one, " $(SURVIVORS)/rtl/select.log) -eq 2
	test $$(grep -c "^SURVIVOR SELECT carrier [13]: main stopped 72 words into frame 5 offset 256, which paused " $(SURVIVORS)/rtl/select.log) -eq 2
	test $$(grep -c "^SURVIVOR SELECT carrier [01]: .*, main restarted at frame 8's start " $(SURVIVORS)/rtl/select.log) -eq 2
	test $$(grep -c "^SURVIVOR SELECT carrier [23]: .*, diversity restarted at frame 8's start " $(SURVIVORS)/rtl/select.log) -eq 2
	grep -q "^SURVIVOR SELECT fill target: slice 3's FILL_TARGET raised to 412 in a [0-9]*-cycle stall of the streams after frame 8's word 327$$" \
	  $(SURVIVORS)/rtl/select.log
	test $$(grep -c "^SURVIVOR SELECT carrier [012]: T 328, frame 8's start left with [0-9]* words of the frame in, no pause inside a codeword since$$" \
	  $(SURVIVORS)/rtl/select.log) -eq 3
	grep -q "^SURVIVOR SELECT carrier 3: T 412, frame 8's start left with [0-9]* words of the frame in, no pause inside a codeword since$$" \
	  $(SURVIVORS)/rtl/select.log
	grep -q "^SURVIVOR SELECT PASS$$" $(SURVIVORS)/rtl/select.log
	grep -h "^SURVIVOR" $(SURVIVORS)/rtl/ingress.log $(SURVIVORS)/rtl/egress.log $(SURVIVORS)/rtl/select.log

# Each bench on the copy with the mutant that it aims at. The ingress bench must stay clean under
# the input rules and fail only with the short codewords; the egress bench must fail on the peak of
# the window in which diversity was lost, on the lock taken when it comes back, and on the codeword
# that the framer gets. The select bench must pass both status checks before main stops and then
# fail on every carrier: main's old codewords sent where main comes back, no restart onto diversity
# where diversity does, so that slice's selection and switch count. With codeword_read set in the
# cycle after a restart, slice 3 must miss the FILL_TARGET written after its restart, so it sends
# the first two words of the restart frame at the old T and pauses inside that codeword, and
# nothing else may fail.
check-survivors-case: $(SURVIVORS_INPUTS) tests/cases/survivor_frame_overwrite.patch tests/cases/survivor_read_seen.patch \
  tests/cases/survivor_restart_wait.patch tests/cases/survivor_codeword_read.patch
	$(call survivors_copy,$(SURVIVORS)/frame_overwrite,tests/cases/survivor_frame_overwrite.patch)
	$(call survivors_run,$(SURVIVORS)/frame_overwrite,ingress,survivor_ingress)
	if grep -q "^SURVIVOR INGRESS PASS$$" $(SURVIVORS)/frame_overwrite/ingress.log; then \
	  echo "the ingress bench passed an overwrite compare stuck at 0"; exit 1; fi
	! grep "^SURVIVOR INGRESS FAIL rules" $(SURVIVORS)/frame_overwrite/ingress.log
	test $$(grep -c "^SURVIVOR INGRESS FAIL short codewords: frame_seen 1 frame_valid 1 at the codeword start that reuses the frame start's descriptor slot (frame offset 128) " \
	  $(SURVIVORS)/frame_overwrite/ingress.log) -eq 3
	grep "^SURVIVOR INGRESS FAIL" $(SURVIVORS)/frame_overwrite/ingress.log
	$(call survivors_copy,$(SURVIVORS)/read_seen,tests/cases/survivor_read_seen.patch)
	$(call survivors_run,$(SURVIVORS)/read_seen,egress,survivor_egress)
	if grep -q "^SURVIVOR EGRESS PASS$$" $(SURVIVORS)/read_seen/egress.log; then \
	  echo "the egress bench passed a read mask stuck open on diversity"; exit 1; fi
	! grep "^SURVIVOR EGRESS FAIL .*stimulus" $(SURVIVORS)/read_seen/egress.log
	test $$(grep -c "^SURVIVOR EGRESS FAIL diversity lost: slice [0-3] peak 448, expected 64 " $(SURVIVORS)/read_seen/egress.log) -eq 4
	test $$(grep -c "^SURVIVOR EGRESS FAIL diversity back: slice [0-3] locked 1, expected 0 " $(SURVIVORS)/read_seen/egress.log) \
	  -eq $(SURVIVORS_READ_SEEN_FOLLOWS)
	test $$(grep -c "^SURVIVOR EGRESS FAIL switch: carrier [0-3] sent main's failing codeword " $(SURVIVORS)/read_seen/egress.log) \
	  -eq $(SURVIVORS_READ_SEEN_FOLLOWS)
	grep "^SURVIVOR EGRESS FAIL\( diversity lost\| diversity back: slice [0-3] locked\| switch\|: \)" $(SURVIVORS)/read_seen/egress.log
	$(call survivors_copy,$(SURVIVORS)/restart_wait,tests/cases/survivor_restart_wait.patch)
	$(call survivors_run,$(SURVIVORS)/restart_wait,select,survivor_select)
	if grep -q "^SURVIVOR SELECT PASS$$" $(SURVIVORS)/restart_wait/select.log; then \
	  echo "the select bench passed a restart wait that is never set again"; exit 1; fi
	! grep "^SURVIVOR SELECT FAIL \(start\|in step\|diversity lost\)" $(SURVIVORS)/restart_wait/select.log
	grep -q "^SURVIVOR SELECT FAIL restart: carrier 0 sent frame 5 offset 328 from main, expected frame 8's start from main " \
	  $(SURVIVORS)/restart_wait/select.log
	grep -q "^SURVIVOR SELECT FAIL restart: carrier 1 sent frame 5 offset 456 from main, expected frame 8's start from main " \
	  $(SURVIVORS)/restart_wait/select.log
	test $$(grep -c "^SURVIVOR SELECT FAIL restart: carrier [23] sent 0 of the 8 codewords of frames 8 and 9 " \
	  $(SURVIVORS)/restart_wait/select.log) -eq 2
	test $$(grep -c "^SURVIVOR SELECT FAIL restart: slice [23] selected 0, expected 1 " $(SURVIVORS)/restart_wait/select.log) -eq 2
	test $$(grep -c "^SURVIVOR SELECT FAIL restart: slice [23] SWITCHES 0, expected 1 " $(SURVIVORS)/restart_wait/select.log) -eq 2
	grep -qx "SURVIVOR SELECT FAIL: 8 problems" $(SURVIVORS)/restart_wait/select.log
	grep "^SURVIVOR SELECT FAIL" $(SURVIVORS)/restart_wait/select.log
	$(call survivors_copy,$(SURVIVORS)/codeword_read,tests/cases/survivor_codeword_read.patch)
	$(call survivors_run,$(SURVIVORS)/codeword_read,select,survivor_select)
	if grep -q "^SURVIVOR SELECT PASS$$" $(SURVIVORS)/codeword_read/select.log; then \
	  echo "the select bench passed a codeword_read that is set in the cycle after a restart"; exit 1; fi
	! grep "^SURVIVOR SELECT FAIL \(start\|in step\|diversity lost\|restart\|fill target: stimulus\)" $(SURVIVORS)/codeword_read/select.log
	grep -q "^SURVIVOR SELECT FAIL fill target: carrier 3 sent frame 8's start with 3[0-9][0-9] words of the frame in, expected 413 to 428 at T = 412 " \
	  $(SURVIVORS)/codeword_read/select.log
	grep -q "^SURVIVOR SELECT FAIL fill target: carrier 3 paused [0-9]* cycles after word 2 of frame 8's start " \
	  $(SURVIVORS)/codeword_read/select.log
	grep -qx "SURVIVOR SELECT FAIL: 2 problems" $(SURVIVORS)/codeword_read/select.log
	grep "^SURVIVOR SELECT FAIL" $(SURVIVORS)/codeword_read/select.log

# $(1) folder, $(2) folder that holds rtl/
define survivors_files
	mkdir -p $(1)
	for file in $(SC_MODEL_FILES) $(addprefix $(2)/,$(SURVIVORS_INGRESS_RTL)) checks/survivor_ingress.sv; do \
	  realpath $$file; done > $(1)/ingress.f
	for file in $(SRAM_MODEL_FILES) $(SC_MODEL_FILES) $(addprefix $(2)/,$(SURVIVORS_RTL)) checks/survivor_egress.sv; do \
	  realpath $$file; done > $(1)/egress.f
	for file in $(SRAM_MODEL_FILES) $(SC_MODEL_FILES) $(addprefix $(2)/,$(SURVIVORS_RTL)) checks/survivor_select.sv; do \
	  realpath $$file; done > $(1)/select.f
endef

# $(1) folder, $(2) patch
define survivors_copy
	rm -rf $(1)
	mkdir -p $(1)/src
	cp -r $(SURVIVORS_ROOT)/rtl $(1)/src/
	patch -s -d $(1)/src -p1 < $(2)
	$(call survivors_files,$(1),$(1)/src)
endef

# A time-out or crash fails here, before the log is read.
# $(1) folder, $(2) bench, $(3) top module, $(4) plusargs
define survivors_run
	cd $(1) && timeout $(SURVIVORS_TIMEOUT) $(call SIM_CHECK_RUN,$(2).f,$(3),+period_ns=$(SURVIVORS_PERIOD) $(4)) \
	  > $(2).log 2>&1 || { tail -n 5 $(2).log; echo "the $(2) bench did not finish cleanly ($(1)/$(2).log)"; exit 1; }
	grep -q "^SURVIVOR [A-Z]* \(PASS\|FAIL: [0-9]* problems\)$$" $(1)/$(2).log \
	  || { tail -n 5 $(1)/$(2).log; echo "the $(2) bench ended without its verdict ($(1)/$(2).log)"; exit 1; }
endef
