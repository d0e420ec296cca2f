Starogard-HSW design review
===========================

The plan was reviewed before any design work by working concrete cases
through it: ordinary traffic, limits, errors and mode changes, and the
budgets across boundaries and corners. Each finding below has a failing case
that breaks the plan as it stood, and the fix that the specification now
carries. No requirement was eased. A second reading of the plan against the
requirements added R13 to R17. R18 is the change of release 1.1, which
changes the architecture of scan test and so has a row of the same form.
Release 1.2's clock gating plan (specification, section Clock gating) had a
review of its own on the same terms: P1 to P5 were found while the plan was
drawn up, and C1 to C3 by a reading of the requirements and the plan alone.
Release 1.2.1 changes the clock structure in front of the slices and inside
them (specification, sections Clock tree and Scan); Q1 to Q6 come from a
reading of the requirements and that plan alone.
Release 1.3's speed grade (specification, section Speed grade 130 MHz) was
reviewed on the same terms: S1 to S3 were found while the plan was drawn up,
and S4 to S10 by a reading of the requirements, the plan, the constraints and
the trial record alone.

Release 1.4's lock rule (specification, section Clean measurements) changes
the function, so its plan had the same review: E1 to E4 were found while the
plan was drawn up, E5 to E7 by a reading of the requirements and the plan
alone, and E8 by a reading of the RTL against the specification.
Release 1.5 restates the read side, the selection, the restart and the
outage (specification, sections Ingress, Read side, Selection, Clean
measurements and Lock state), so its plan had the same review: F1 to F6 come
from a reading of the requirements and that plan alone. Release 1.5's rule
replaces the fixes of E5 and E8: a selected branch's return is no outage,
and the crossing of the gap that it leaves is.

The last column names the bench run (``+test=NAME``) or layout run that
covers the finding. Its state is kept in the README's results table and in
``runs/``; a run that has not been made yet is marked so here.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Payload arrives 15 words in 16 cycles. A read side that moves a word pair every cycle drains a 300-word fill in 4,800 cycles, then reads unwritten words and meets the write address.
     - high
     - The read side advances only while a pacing branch holds more than ``T`` words, and ``fr_valid`` shows the gaps.
     - bench ``gaps``
   * - R2
     - With the delay line on main words only, a diversity branch that leads by 5 words matches no tap. The argmax returns a noise peak (random words agree on about 8 of 16 bits) and the loop slips toward it.
     - high
     - The diversity word is delayed by ``LAGS/2``, so lags run from ``-LAGS/2`` to ``LAGS/2 - 1``, and a lag counts only if its peak reaches ``PEAK_MIN``.
     - bench ``lags`` (-17, -1, 0, +16 at ``LAGS`` = 34) and ``nolock`` (-23 and +23, outside the window, no lock)
   * - R3
     - At start-up the lag error is 6 words and one word is removed per frame. A main codeword fails in frame 2, the selector takes diversity 4 words off, and the output skips 4 words. A slip on the first word of a switched codeword loses a word as well.
     - high
     - A lock state per branch. The selector switches only to a branch that is locked with lag error 0, and slips are made only at frame starts and only on the branch that is not selected.
     - bench ``startup``
   * - R4
     - The TAP starts BIST while ``dm_valid`` is 1. ``A_MEN`` is 1 one cycle before ``A_BIST_EN`` rises, which the macro forbids, and for 10,240 cycles the framer receives March patterns with ``fr_valid`` at 1; afterwards the pointers describe overwritten data.
     - high
     - BIST is a slice mode. The slice is held (words dropped, ``fr_valid`` 0, functional enables 0), ``BIST_EN`` changes only next to idle cycles, and the slice restarts as after a core reset.
     - bench ``bist`` with the enable assertions in ``hsw_sram_512x16``; gate-level BIST from the TAP on the routed netlists, zero-delay and with SDF at slow and fast (``make check-gate``, ``make check-gate-timed``, r20: done within 10,384 ``clk`` cycles, no failure bit, ``STATUS`` ``00000201``); gate-level BIST on the 1.1 netlists, done within 10,384 cycles with ``STATUS`` ``00000201`` (r24)
   * - R5
     - Diversity sends nothing for 700 cycles in mid-codeword. Waiting for its status stops ``fr_valid`` and overflows main's buffer; not waiting leaves its pointer 188 words off, outside the window, and the selector may jump to it.
     - high
     - A branch without words for ``SILENCE`` cycles is stopped and loses lock, is never switched to, and the read side never waits for it. Coarse alignment places it again at a frame start.
     - bench ``silence``
   * - R6
     - ``scan_en`` timed from ``test_clk0`` falls at 25 ns, so slices 2 and 3 take their 30 and 40 ns edges with ``scan_en`` low (a capture at 20 MHz), and the first capture pulse can meet the ``test_clk4`` pulse in the clock mux.
     - medium
     - ``scan_en`` changes only in a dead period with all test clocks low, and the clock controller pulses only after its synchronized ``scan_en`` is low.
     - protocol assertions in ``hsw_occ``, bench ``scan``; capture-mode timing in sign-off at both levels (r13, r14, r20) and flat (``make check-sta``, r12, r20); gate-level capture through the clock controller (``make check-gate``, r12)
   * - R7
     - Hysteresis is set to 6. ``rst_n`` alone returns the slices to 2 while the APB reads 6, and ``presetn`` alone does the reverse.
     - medium
     - The register file holds the master copy, and the whole copy is replayed to the slices when either reset ends; the slices accept words only after the replay.
     - bench ``resets``
   * - R8
     - Slice 3's ``fr_*`` bits launch on ``test_clk4`` at 40 ns. Timed against ``test_clk0`` at 50 ns with a 25 ns budget the slack is about -17 ns.
     - high
     - In shift, each slice's ``dm_*`` and ``fr_*`` bits are timed against the test clock of their own group, top ports against ``test_clk0``.
     - shift-mode timing at both levels in sign-off (r13, r14, r20) and flat (r12, r20); the top's first run missed hold on these ports, which the layout now repairs in shift (r10, r11)
   * - R9
     - ``tdo`` launched on the falling edge at 25 ns and sampled at 50 ns, with a 25 ns output budget and 1.5 ns uncertainty, has a slack of about -2.2 ns at slow.
     - high
     - ``tdo`` is launched on the rising edge and still sampled at the next rising edge; the interface records the departure from IEEE 1149.1.
     - bench ``bist`` (IDCODE and BIST status through the TAP); TAP timing in every mode in the top's sign-off (r14, r20) and flat (r12, r20)
   * - R10
     - 3,100 scan flops at 63.5 um2 and 12,000 other cells at about 12 um2 give 340,000 um2 before the tree, which is 56 to 58% of a 1,760 x 575 um core.
     - medium
     - The outline is computed from the first synthesis at 52% utilization.
     - first synthesis and placement (r01 to r03); utilization of the routed slice in ``make check-physical`` (r12; 53.96% in r20)
   * - R11
     - With the taps on the north and south edges and TopMetal2 running east to west, the current to the inner slices flows through the slices' own TopMetal1 straps, which neither level's analysis counts: about 13 mV, 1.1% of 1.2 V at 100 mA.
     - medium
     - The top's TopMetal2 straps run north to south above the slices' TopMetal1 straps of the same net and are joined to them along their length, so the top carries all current from the taps.
     - top IR with the six taps as the only sources in sign-off (functional load, r14; 0.402% in r20) and in ``make check-physical`` (shift load, and current density at both loads, r12, r20)
   * - R12
     - The insertion limit bounds the latest arrival, not the spread between groups, so it cannot prove the separation of the shift edges.
     - low
     - The separation rests on balanced trees and matched test-clock port paths, under 2 ns together, and is measured.
     - ``make check-sta`` at slow and fast: closest edges 9.19 ns apart at slow (r12), 9.469 ns (r20)
   * - R13
     - Main is selected and stops. The read side moves only while main holds more than ``T`` words, so it halts inside a codeword, the selector never reaches a codeword start, and diversity overflows its buffer.
     - high
     - An aligned other branch paces the read side too, and a stopped selected branch is drained to the end of its codeword. The next codeword then comes from the other branch.
     - bench ``silence``
   * - R14
     - Both branches are lost and only diversity comes back, decoding clean. The switch needs lag error 0, but with main silent nothing can be measured, so main stays selected and the carrier stays silent. The same happens after a core reset with main failed.
     - high
     - Restart rule: with the selected branch stopped and the output idle, the other branch is taken at the moment its latest frame start is ``T`` words old, without the lag condition.
     - bench ``silence``
   * - R15
     - Diversity arrives 30 words after main. The correlator, fed from the ingress, covers -24 to +23, so the branch stays unlocked, and moving its read pointer changes nothing at the ingress. The carrier loses its protection for good.
     - high
     - The correlator compares the two read streams, so it measures what is left after coarse alignment, and coarse alignment places the branch by its frame start. ``T`` covers a coarse range of 64 words.
     - bench ``nolock`` (arrival delays of +30 and -30 with coarse alignment on)
   * - R16
     - Diversity arrives 20 words after main and is aligned. After a switch to it, reads wait for its fill to exceed ``T``, and the framer sees a 20-cycle gap that neither input had.
     - high
     - Pacing does not follow the selection: the read side advances when either the selected branch or an aligned other branch holds more than ``T`` words.
     - bench ``switch`` and ``workload`` (no gap, ``words_per_kcycle``)
   * - R17
     - ``scan_en`` may rise 50 ns after it fell, but the APB channel's capture pulse comes 60 to 80 ns after the fall plus insertion delay, so the APB flops shift instead of capturing.
     - medium
     - ``scan_en`` stays low for at least 150 ns, with the test clocks low throughout, and the bench asserts it.
     - protocol assertions in ``hsw_occ``, bench ``scan``
   * - R18
     - In release 1.0 the SRAM enables follow the scan state in shift and capture. Every shift edge can read and write the buffers at random, ``BIST_EN`` can change while a port is enabled, against the macro's datasheet rule that the wrapper asserts, the buffers' content is lost, and shift power carries memory accesses. On the 1.0 netlists the gate-level shift run sees all 32 enable pins rise while ``test_mode`` is 1, ``u_slice0.u_sram_main.u_ram.A_MEN`` 31 times (r24).
     - medium
     - The SRAM wrapper gives each enable pin its enable and not ``test_mode``, so every enable is low from the rise of ``test_mode`` to its fall. Release 1.1 makes it as an ECO on the routed 1.0 slice, with ten cells per slice.
     - the bench's SRAM watch, bound into every macro, which fails a run at an enable seen at a clock edge or a word changed while ``test_mode`` is 1, in all twelve bench runs, and bench ``scan``'s second capture, which must show the last word read before ``test_mode`` rose (``make bench-sram-idle``, whose bad input is the 1.0 RTL); the SRAM enable check of the gate-level runs shift, capture, bist, reset and atspeed, 0 rises on the 1.1 netlists (r24); ``check-gate-sram-idle-case``, which names all 32 pins on the 1.0 netlists (r24); at-speed capture with SDF at slow and fast, 0 of 12,810 unload bits differing from the zero-delay unload (r24)
   * - P1
     - Of the slice register file's 142 flops, 49 (the configuration port registers and the status and event registers) load every cycle. Behind a gate on the write strobe, a one-cycle ``switched`` never reaches ``ev_switch``, so the switch counter does not step, and a one-cycle ``cfg_wr`` is never taken, so the replay after a core reset never lands.
     - high
     - A gate's enable is the register's own load term, or one shown to give the same outcome, and registers that load every cycle get no gate. The port, status and event registers stay on the free clock.
     - bench ``switch``, ``resets`` and ``apb`` on the gated RTL, and ``make check-gating-lockstep``, which compares every output of ``u_regs`` with release 1.1's on every cycle of all twelve bench runs (r29)
   * - P2
     - With the BIST controller gated on ``busy | start``, the start synchronizer and handshake get no clock after reset, so BIST never starts. With the collar gated on a registered hold, the clear cycle before hold rises is lost, and a retest reports the previous run's failure bits.
     - high
     - Synchronizers, handshakes and the registers that open a gate stay on the free clock, and a gate that must open on a command takes its enable from the command itself (``bist_hold``, ``bist_clear``).
     - bench ``bist``; ``make check-gating-bist-retest``, which runs BIST twice, the first time with a stuck bit in one macro's read data, and needs the second run to report all eight macros passed; its case, with the collar's gate on the registered hold, fails: no collar takes the clear or holds, and the stuck bit is reported as passed (r29)
   * - P3
     - ``div_copy`` loads on every read advance, which at the workload is every cycle, so a gate on its load term never closes and only costs a gate.
     - medium
     - No group is named in advance. Each gate cites the load duty measured at the workload, and a load term narrowed to the cycles whose value is used needs a proof or an assertion that the outcome is unchanged. ``div_copy`` and the diversity line load only in and ahead of a header window (5.3% and 8.1% of cycles).
     - ``make load-duty`` on the release 1.1 RTL (r28); ``make check-gating-lockstep``, which compares each narrowed group with release 1.1's on every cycle on which it is read (r29)
   * - P4
     - With the active configuration's enable registered, a new fill target reaches the pace decision one cycle later than in release 1.1 and the model, so ``fr_valid`` differs.
     - medium
     - Every gated register loads on the edges on which it loaded in release 1.1: enables are not registered again, and a registered enable would be computed one cycle ahead.
     - ``make check-gating-lockstep`` (all twelve runs, no mismatch); its case, ``apply`` taken from a flop, gives mismatches in the active copies of ``u_regs`` in four runs, while the sign-off bench passes all twelve on that fault (r29)
   * - P5
     - A goal listed as a miss leaves both levels SIGNOFF OPEN, and ``--release`` then fails, so a missed power goal cannot be released as signed off.
     - medium
     - If the goal is missed after three attempts, 1.2 stays open with its best figure, the README says it is not signed off, and 1.1 stays the signed-off release.
     - sign-off of both levels with the power goals (r30)
   * - C1
     - The plan put the pending configuration's five registers behind one gate and said that a gated register takes no other enable. The replay after a core reset writes ``CTRL``, then ``FILL_TARGET`` = 328 and so on; each write pulses all 47 flops, and without their own selects four of the five registers take bits of the wrong word.
     - medium
     - The specification states that groups with several registers or slots keep their selects inside the gate (pending configuration, FIFO entries).
     - bench ``resets`` and ``apb``; ``make check-gating-lockstep`` compares the pending copy with release 1.1's on every cycle (r29)
   * - C2
     - The plan said that enables come from scanned registers and inputs, so none is unknown in capture. A scanned register that captures across ``clk`` and ``pclk`` is unknown after the first pulse, so an enable fed from a ``pclk`` register through logic alone (the counters' clear, if it were read straight from the APB side) would make 528 counter flops capture an unknown value.
     - low
     - No enable depends through logic alone on a register of another clock domain or on a synchronizer's first stage. Every enable comes from ``clk`` registers behind the synchronizers; the counters' clear is taken into a ``clk`` register with the request.
     - the specification's table of enables, each formed from ``clk`` registers; sign-off's crossing check on both levels (r30)
   * - C3
     - The plan said that the registers feeding an enable stay on the free clock, yet ``count_full``, the BIST sequencer behind ``busy`` and the collar's copies of its commands feed their own gate's enable from behind it.
     - low
     - The rule now says that a register may sit behind the gate it feeds when a 1 on it opens that gate, so no gate can shut itself for good. Synchronizers and handshakes stay on the free clock.
     - bench ``bist`` and ``make check-gating-bist-retest`` (the collar and the controller open and close), ``make check-gating-lockstep`` on the counters (r29)
   * - Q1
     - With the mux moved into the island, shift counts a slice's inputs from a point 0.17 ns further from ``test_clk[g]``'s pin at fast, though the path from the pin is no shorter. A tester that launches a slice-3 scan input against the pin, with the block's hold met at zero slack, would see 0.05 - 0.17 = -0.12 ns.
     - high
     - No design change. Every budget of the block counts from the clock's mean arrival at the registers that the port meets (specification, section Scan), and the chip balances its launch against that arrival; for a slice's ports those registers lie in the slice, after the mux, so counting from the mux asks no less than the rule. The specification now says so in section Scan, and the integration notes give where the shift reference lies for each slice and by how much it moved.
     - r35 (the reference at the mux, 0.155 to 0.236 ns after the pin at fast, against 0.103 to 0.109 ns in 1.2); integration notes, section Changes in release 1.2.1
   * - Q2
     - The scan flop's D hold check has no ``when`` on ``SCE`` in the library, so shift times the demodulator inputs into D pins that no shift edge samples. That check is what needs the top's hold cells and the slice's early branch.
     - medium
     - Kept as it is: shift's constraints stay as strict as they were, with the demodulator inputs' minimum input delay at 0.0 ns and no exception on their hold. The early branch and the mux move lower what the check asks; the check itself stands.
     - sign-off of both levels in shift (r36); the hold-cell count by function (r35, r36)
   * - Q3
     - The plan said that the view's hold check of the early registers' inputs shrinks by the 0.36 ns of the branch's lead, a slow-corner figure; hold into the slice binds at fast, where two buffer levels are worth about half as much.
     - low
     - The specification gives the lead at both corners, 0.36 ns at slow and 0.13 ns at fast, as sign-off's clock check measures it, and says that hold into the slice binds at fast.
     - sign-off's port-register clock check of the slice at slow and fast (r36); ``runs/r34_port_hold.tcl`` at fast (r35)
   * - Q4
     - The plan put each slice's mux in the island below it but spoke of islands in the channels between slices, of which there are three for four slices.
     - low
     - The text now names the four channels below the slices, the first between the top region and ``u_slice0``; the floorplan script places one mux and one buffer in each of the four islands and stops if a slice's clock pin is driven by anything but the controller's mux.
     - r35 (floorplan report of the four islands); ``make check-abstract`` (the fixed clock buffers' places, r36)
   * - Q5
     - The mux select (``scan_en & test_mode``) now runs as a signal net up the die to each island. A glitch coupled onto it in func could pass a runt of the low test clock into a slice's clock.
     - low
     - None yet. The select is static in each mode and buffered by repair to the slew limits, but no crosstalk analysis exists in the flow or in sign-off; listed as open in the release notes.
     - not covered; open
   * - Q6
     - The plan gave the top's hold-cell share only, while the early branch adds hold repair inside the slice.
     - low
     - The slice's share by function is measured and recorded with the top's.
     - slice 0.95% and top 5.23% by function (r35, r36)
   * - S1
     - The slice's south-edge budget of 4.35 ns is its own, half of 8.695 ns, not a limit. Kept at 7.692 ns, the whole cut lands on the slice: ``bist_en`` to ``u_sram_div.u_ram/B_BIST_MEN`` goes from +0.580 to about -0.42 ns (-0.391 ns in r41 on 1.2.1's layout), while the top has about 1.7 ns to spare on the same boundary. Delaying the macros' clock takes ``B_DOUT`` into ``u_egress.capture_div`` below zero, and dropping the collar's guard on the macro's enable rule is no fix.
     - high
     - The split follows the top as laid out: the flat check measures the top's share of every south-edge pin (``check-sta-share``), and each budget is the worst share on 1.2.1's layout with 0.35 ns added, 3.65 ns in and 2.75 ns out, in ``constraints/speed_grade.tcl``. The flat check judges the top against them on every build.
     - r41 (shares 3.15 and 2.16 ns on the fresh layout at 7.692 ns); ``make check-sta-share`` and its case; sign-off of the slice at 7.692 ns (r42)
   * - S2
     - Sign-off, the flow and the flat check disagreed by about 0.25 ns on the same path: ``u_align.above[1]`` had +0.707 ns at sign-off and +0.457 ns in the flow and flat (r29, r30). A fix sized to sign-off's figure would leave the flat target missed at 7.692 ns.
     - high
     - Each group's margin is the worst of the three timers, and no fix is sized to one of them. The trial found every group met in all three with 1.2.1's RTL and flow, the pointer update with at least 0.3 ns in each, so no fix was needed.
     - r41 (groups with each timer's slack); r42 (the same groups on the release layout)
   * - S3
     - The goal's ``period_ns`` is the first clock's in the first mode. Capture's clock, the core-period bounds of the crossings (8.695 written out in many places) and the gate-level bench's period could stay at 8.695 ns while the goal passed, and the at-speed evidence would then run at 115 MHz.
     - low
     - The period is set once in ``constraints/speed_grade.tcl``; every mode's constraints, the benches and the Makefile take it from there, and ``make check-period`` compares every core clock and core-period bound as the timer holds them, the design files, the test protocols and the benches' periods with it.
     - ``make check-period`` and ``make check-period-case`` (a copy with one bound left at the old period fails)
   * - S4
     - The trial carried a timing miss through the stages (46 ps of hold at fast after global routing), a setting the release does not use, and it kept the old south-edge budgets. A clean build of the release's settings and constraints had never run, and could have stopped at global routing.
     - medium
     - The release layout runs with the flow's settings as committed, which stop at a timing miss, and with the new budgets.
     - r42: both levels from synthesis to the routed database with no miss carried
   * - S5
     - The trial gave hold at fast in func and capture only, while the hardest hold cases are elsewhere: the macros' data and address pins at slow, and the demodulator inputs in shift. Resizing for 7.692 ns speeds the drivers in front of them.
     - medium
     - Hold is judged in every mode at slow and fast, at each level and flat; the specification says so.
     - sign-off of both levels in func, shift and capture at slow and fast, and ``make check-sta-timing`` in all six sessions (r42)
   * - S6
     - The power at 130 MHz was an estimate scaled from 1.2.1 (26.4 mW per slice against 27.7 mW). A layout sized for the faster clock switching 5% more capacitance would miss the budget.
     - medium
     - The estimate is named as one; the budget is judged on the measured power of the release layout with the workload at 7.692 ns, and IR at 1.25 times that load.
     - sign-off's power and IR checks with the ``power_mw`` goal on both levels, ``make check-physical`` (r42)
   * - S7
     - The input share is measured at the slice's first cell, with the top's last driver and wire in it, and the slice's constraints count a driving cell again behind the budget; the output share holds the setup uncertainty, which the slice takes too. A slice miss on the south edge could be an artifact of the budget.
     - low
     - Kept: both errors lie on the safe side, and the specification says so. The slice met its south edge with the budgets as they are.
     - sign-off of the slice (r42)
   * - S8
     - The trial recorded no area, utilization, chain length, insertion, skew or shift separation for a layout resized inside a fixed outline and pin-out.
     - low
     - The release run records each of them against 1.2.1.
     - r42 (``make check-physical``, ``check-floorplan``, ``check-sta``)
   * - S9
     - The south-edge shares stand in the sign-off configuration as literals beside the grade file, and a change of the grade file would leave sign-off judging the slice against the old split without a report.
     - low
     - ``make check-period`` also compares the shares of the slice's constraints and of the sign-off configuration with the grade file.
     - ``make check-period`` and its case (a configuration 0.01 ns off fails)
   * - S10
     - The specification still said that setup uncertainty is 3% of each period (0.231 ns at 7.692 ns, not the 0.261 ns in every constraint) and that 1.4 ns was left on the SRAM read, a 115 MHz figure.
     - low
     - Both statements corrected: ``clk`` keeps 0.261 ns, and the read path has about 0.3 ns at 7.692 ns.
     - the specification's sections Clocks and modes and Timing budgets against r41
   * - E1
     - A measurement outlived an outage of the branch that it measured. With the defaults, main selected and diversity aligned at lag 0, frame k's window is clean; diversity stops after word 383 of frame k and returns with frame k+1's start. At main's next frame start the old measurement locked diversity at lag 0 with no coarse step while it read 128 words ahead, and a switch at codeword k+1:64 sent k+1:192 after k+1:0.
     - high
     - A measurement is void if an outage falls between the frame start that opens its window and the one that applies it: the other branch stops or overflows, or the selected branch runs again after a stop.
     - bench run ``rule``, phase returns: diversity stops after word 383 of frame 3 and comes back with frame 4's start, and stops after word 127 before the window, each with ``coarse_en`` 1 and 0; fails on 1.3's RTL (diversity's 4:192 sent where main's 4:64 belongs), passes on 1.4's (r47)
   * - E2
     - A rule on the whole window delays the first lock after every restart. The restart clears the correlator, so at the first window's first pairs taps 18 to 33 compare cleared words that were never read, and every start-up would lock a frame later.
     - medium
     - Cleanliness is judged per tap: the span's words for every tap, and main's words before the frame start only as far back as the found lag reaches. A lag of 0 or less locks at the same frame as before; a positive lag cannot lock on a window that compared cleared words, so it locks one frame later, and the specification's example says so.
     - bench run ``rule``, phase startup: slice 0 (lag 6) locks at frame 2 and aligns at frame 7 on 1.4, at frames 1 and 6 on 1.3; the carriers at lags 0 and below lock at the same frame on both (r47)
   * - E3
     - Cycle timing alone does not bring back the selector's restart-wait event. The mutant shows only when a selected branch stops while the other is not aligned and a branch returns; at 7.692 ns every such stop in the ``mixed`` run found the other aligned.
     - medium
     - A directed bench phase with the select bench's scenario: diversity lost at frame 4, main at frame 6, one branch back at frame 8.
     - bench run ``silence``, its last phase (the select bench's scenario), which fails the restart-wait mutant; sign-off's draw on 1.4 catches it (28 of 30 caught, r47)
   * - E4
     - Reset runs cannot fail on 1.3: a TAP, APB or core reset alone in mid-window gives the same port trace on both releases.
     - low
     - They are regression runs that pass on both releases; the fail-then-pass criterion is kept for the runs that exercise the rule.
     - bench run ``resets``: each reset alone 2 to 20 advances into slice 0's window, with an access in the first cycle after it; passes on 1.3's and 1.4's RTL (r47)
   * - E5
     - The first rule counted a stop of the selected branch as an outage. Main selected and fading after frame k+1 word 63, diversity aligned: main's running flag falls while the read side is in frame k, the measurement is voided, diversity is unlocked at frame k+1's start, and frame k+1's words 64 to 511 are never sent although diversity delivered them.
     - high
     - A stopped selected branch is an outage only once it runs again, when its buffer holds a gap and a frame start that no longer follows the measured window. The other branch's stop or overflow is an outage as before.
     - bench run ``silence``, carrier 1: main stops while selected and diversity takes over at the next codeword with no word lost, as on 1.3 (r47)
   * - E6
     - The specification's start-up example could not be built from legal inputs if both branches start at their first frame start: both pointers then sit at address 0 and the first window measures lag 0.
     - medium
     - The example is kept with its construction: the bench's start-up run inserts six words into diversity's stream ahead of frame 0's content, which the first window measures as lag 6 against cleared words. The specification says that a clean start of both branches at a frame start measures lag 0.
     - bench run ``rule``, phase startup (r47)
   * - E7
     - The specification gave the outage two extents (the 49-advance span, and up to the applying frame start), and used "delivered" both for words at the port and for words read from the buffer.
     - low
     - One definition of the outage, from the opening frame start to the cycle before the applying one; a branch runs while it receives words at its port, and a word is delivered when its branch reads it from its buffer. The span is given as ``LAGS/2 + 32`` advances.
     - the specification's sections Clean measurements and Lock state
   * - E8
     - The first RTL of E5's fix kept a flag that the selected branch had stopped until the next frame start. After a switch away from a stopped branch, the flag and the new selected branch's running flag together made every cycle up to that frame start an outage, and the frame start itself voided the window that it opened, so the returning branch would lock a frame later than the specification says.
     - low
     - The selected branch's return is the rising edge of its own running flag (``u_align.running_before``), as the specification states the outage.
     - equivalence of the ECO'd slice with that RTL (r46); no bench run places a return between a switch and the next frame start, which is listed as open
   * - F1
     - A restart repeats a codeword that was sent. Both branches deliver one word every second cycle at the same arrival time, codewords of 64 words, diversity running but never locked. Main stops after frame j's codeword 0; the read side drains main's buffer and sends codeword 0 with its frame start. When the wait begins diversity's frame j start is about 260 words old, and it grows to ``T`` with diversity's writes during the wait, so the rule that takes a frame start that has just grown to ``T`` restarts on it and sends codeword 0 again.
     - high
     - A frame start qualifies only if it was written after the last frame start that the read side read (``frame_fresh`` in each ingress).
     - bench run ``stops``, phase ``restart_stale`` (diversity trails by 40 to 62 words and slows to one word in eight cycles after main stops): fails on 1.4's RTL and on the 1.5 RTL without ``frame_fresh``, passes on 1.5's
   * - F2
     - The plan's lock rule kept the other branch's lock "until it stops". A branch that stopped while it was selected and is then switched away from never stops again as the other branch, so read literally it stays locked, the read side waits for its fill and the wait for a restart never begins; a reader who unlocks it starts the wait a frame earlier.
     - medium
     - The specification says that the other branch is not locked in every cycle in which its running flag is low, from the cycle after it falls. The RTL already clears the lock on the level of the flag.
     - specification, section Lock state; no bench run places this sequence, which is listed as open
   * - F3
     - Rule 3 of the read side ("the codeword that it is reading has words left") could be read as covering a codeword cut by the stop, which moves the first cycle of the wait by the cut codeword's length and with it the frame that the restart takes.
     - medium
     - Rule 3 applies only to the codeword that is being sent; a cut codeword is never offered, so it is not read under rule 3.
     - bench run ``stops``, phase ``restart_idle`` (main stops inside frame 3, the first idle cycle taken from the port)
   * - F4
     - A descriptor "leaves its FIFO", yet a coarse step or a restart makes a frame start's descriptor that has already left the head again; a FIFO that frees a left entry has no head to restore, and the frame would go out from its second codeword without ``fr_frame_start``.
     - medium
     - The FIFO is an array of eight slots with a head and a tail index; an entry stays in its slot until a push reuses it.
     - bench runs ``stops`` (phase ``restart_idle``) and ``rule``, with the model's FIFO kept as eight slots
   * - F5
     - After a reset the wait begins at once, so the restart could select diversity when its first frame start reaches ``T`` words before main's, which would pulse ``ev_switch`` after a clean start.
     - low
     - No change from 1.4, whose wait began in the same cycle and took the same branch. The Restart paragraph names the start after a reset.
     - bench runs ``lags`` and ``mixed``, whose outcomes are the same on 1.4's and 1.5's RTL
   * - F6
     - Wording: the old restart item of the cycle rules, the fragment example, the selection example, "while it runs" for a branch that runs but drops words, the interface's "after its return", and the settled cases without the crossing.
     - low
     - Reworded in the specification and the interface.
     - specification, sections Read side, Selection, Clean measurements and Cycle rules; interface, section Framer output
