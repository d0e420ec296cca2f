Starogard-HSW release notes
===========================

Release 1.5
-----------

Release 1.5 mends seven faults of release 1.4 that were found at the ports
of ``hsw_top`` with inputs that the interface allows. Three lost or repeated
data:

- A codeword of one word (a fragment cut by a stop) hid the frame start
  codeword after it, because a passed descriptor left its FIFO one cycle
  after the pointer had moved past its start. A descriptor now leaves at the
  edge at which the pointer moves past it.
- The restart took a frame start whose frame had already been sent (an age
  that stopped at ``T`` when its branch stopped writing, or a trailing
  branch's frame start that the selected branch had read), and it could not
  fire in the first idle cycle. A frame start now qualifies only in the
  cycle after a write made it exactly ``T`` words old, and only if it was
  written after the last frame start that the read side read; the wait
  begins, and the restart may fire, in the first idle cycle.
- A selected branch that stopped and came back in mid-frame lost codewords
  that the aligned other branch held, or made the output jump into the next
  frame and back. The ingress now marks the descriptor after a gap, no
  branch offers across it (the selected one only when the other is not
  aligned), a crossing of a gap takes the lock away at once, and the
  crossing, not the return, is the outage.

Four broke a rule without losing data:

- A core reset during a BIST run lowered ``BIST_EN`` in the cycle after an
  edge at which a BIST port was enabled. ``BIST_EN`` and the controller's
  ``bist_en`` now have no reset and fall at clock edges in the reset.
- ``presetn`` during a configuration transfer made the clk side take a write
  built from reset values (slice 0, ``CTRL`` = 0). The transfer registers and
  the snapshot clear flag now have no reset, so a request that the clk side
  has seen completes with its own values.
- ``rst_n`` cleared the snapshot registers while an APB read of them could
  still complete. Only a taken snapshot writes them now; they read 0 until a
  snapshot after ``presetn``.
- The TAP took the instruction and the BIST start at the rising edge that
  leaves Update-IR and Update-DR. They are now taken at the falling edge in
  those states, as IEEE 1149.1 asks, and their registers leave ``trst_n`` at
  a rising edge through a reset synchronizer, so the release meets recovery
  without a timing exception.

The specification and the interface state the new rules (sections Ingress,
Read side, Selection, Correlator and alignment, Clean measurements, Cycle
rules, Lock state, Resets, Configuration transfer, Counters and snapshot,
Memory BIST mode), and the design review has rows F1 to F6 for the restated
rules. Ports, pins, outline, abstract, ``LAGS``, the fixed latencies and the
throughput are unchanged.

Both levels were laid out anew from ``rtl/``, which now holds the whole RTL
of 1.5, with release 1.4's flow, floorplan, pins and constraints. An ECO on
the routed databases could not make these changes: the ECO script derives
changes of next-state logic only, while the mends remove the asynchronous
reset of the top's 600 snapshot registers, its transfer registers,
``BIST_EN`` and ``bist_en``, move five TAP registers to the falling edge of
``tck`` behind a new reset synchronizer, widen each descriptor FIFO by a mark
per slot, and change the pop and restart logic around the one-cycle pointer
update, and the top has no
change stage at all. Release 1.4's patches and ECO scripts stay in ``eco/``,
outside the build and CI, and run at commit ``3666608``.

What changed:

- RTL: ``hsw_align`` (pop on the pointer's move, the crossing, lock and
  outage), ``hsw_ingress`` (gap mark, ``frame_ripe``, ``frame_fresh``),
  ``hsw_select`` (offers, the wait and the restart), ``hsw_slice`` (wiring),
  ``hsw_bist_collar`` and ``hsw_mbist`` (``BIST_EN`` and ``bist_en`` without
  reset), ``hsw_cfg_sync`` and ``hsw_apb_regs`` (transfer registers and
  snapshot clear without reset, ``snapshot_taken``), ``hsw_counters``
  (snapshot registers without reset), ``hsw_tap`` (falling-edge update) and
  the SRAM wrapper's assertion comment.
- Bench: run ``stops`` (phases ``fragment``, ``restart_repeat``,
  ``restart_idle``, ``restart_stale``, ``return_lost``, ``return_jump``) with
  a port ledger that checks every framer codeword against the branches'
  deliveries; ``bist`` ends with phase ``bist_reset``, ``resets`` with phase
  ``presetn_transfer``, ``apb`` reads with ``rst_n`` falling in the access,
  ``bist`` starts a run with ``tck`` stopped in Update-DR; ``nolock`` is the
  last phase of ``rule``, so the bench keeps twelve runs. Each item's test
  fails on 1.4's RTL and passes on 1.5's (r50, r51). The model follows the
  restated rules.
- Checks: the four-state bench runs end at the first error, so a failing
  assertion fails the run; the lockstep check of the clock gates compares the
  registers without reset only where they are defined.
- Build: ``make signoff`` lays out both levels from ``rtl/`` and signs off
  ``hsw_slice`` and ``hsw_top``; ``runs/signoff.csv`` holds 1.5's rows for
  them in place of 1.3's.

The own checks of the first 1.5 build (r51) found four more things to mend
(``runs/r51_clean_signoff_1p5.rst``):

- The controller's ``bist_en`` and the collars' ``BIST_EN``, which have no
  reset, each held its own clock gate open, so a four-state simulation never
  loaded them and the gate-level BIST run saw unknown status. The core reset
  now holds both gates open too.
- Two of the top's chains ended on snapshot registers, which have no reset,
  so ``scan_out[0]`` and ``scan_out[8]`` were unknown in reset. Every chain
  now ends on a flop with a reset.
- The slice's utilization came to 54.13 %, over the 52 % target's limit of 2
  points. Placement and setup repair now give spare slack back for area, the
  SRAMs' constant pins share tie cells, and global routing repairs only where
  a limit is broken.
- Draws of the bench's ``mixed`` run with other seeds failed on three faults
  of the bench and one of the model, on 1.4's RTL as on 1.5's. They are
  mended, and seeds 1 to 600 pass.

Figures come from run r52, ``make signoff`` from a clean checkout of
``ffcd36c``: SIGNOFF PASS with ``--record`` on both levels, with the goals
``period_ns`` at most 7.692 and ``power_mw`` within the budget, and every own
check passing on the same build. ``make signoff`` from a clean checkout of
``1b73fc9``, which adds r52's records and documents to ``ffcd36c``, gave the
same figures (r53), with the release run and the hand-off on that build.
Release 1.5 is commit ``1b73fc9``; the commits after it change records only.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (r52; 1.4's r47 in brackets)
     - hsw_slice
     - hsw_top
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup slack at slow, 7.692 ns
     - +0.257 ns (+0.314)
     - +1.073 ns (+1.248)
   * - hold slack at fast
     - +0.078 ns (+0.072)
     - +0.015 ns (+0.040)
   * - power at the workload at 130 MHz (goal)
     - 25.42 mW (at most 27.7)
     - 105.46 mW (at most 119.6)
   * - cell area
     - 302,580 um2, 53.90 % (300,185, 53.63 %)
     - 178,513 um2 (176,628)
   * - mutants caught, control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - run
     - what it gave
   * - r50
     - Both levels laid out anew from ``rtl/``, SIGNOFF PASS with ``--record`` on both, and each item's test failing on 1.4's RTL and passing on 1.5's; the own checks were lost with the build folder (``runs/r50_signoff_1p5.rst``).
   * - r51
     - ``make signoff`` from a clean checkout of r50's tree: SIGNOFF PASS on both, five own checks failed, and draws of ``mixed`` showed the bench's and the model's faults; the mends (``runs/r51_clean_signoff_1p5.rst``).
   * - r52
     - ``make signoff`` from a clean checkout of ``ffcd36c``: SIGNOFF PASS with ``--record`` on both, every own check passed; ``signoff run --release`` on both levels and the hand-off with its check and cases on that build (same record).
   * - r53
     - ``make signoff`` from a clean checkout of ``1b73fc9``: passed with r52's figures (``signoff.csv`` unchanged); on its build ``signoff run --release`` on both levels and the hand-off with its check and cases pass (``runs/r51_clean_signoff_1p5.rst``).
   * - r54
     - The bench phase ``restart_overflow`` and the model's rule for a word at a full buffer: every run passes on 1.5's RTL, ``stops`` fails with the overflow push reversed; ``make signoff`` from a clean checkout of ``1e613e1`` passed with r52's figures (``signoff.csv`` unchanged), and on its build ``signoff run --release`` on both levels and the hand-off with its check and cases pass (``runs/r54_overflow_phase.rst``).

The bench after release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The commits after ``1b73fc9`` change no RTL and no layout. An overflow push
that moved the read pointer back instead of on
(``tests/cases/mutant_overflow_push_back.patch``) passed all twelve bench
runs of ``6ff81e9``. By the specification's bound on the highest fill, a buffer within the interface's rules overflows only while the read
side holds with it full, as during a wait for a restart, and only the
correlator reads a pushed pointer before a load replaces it (an argument, not
an exhaustive search). The last phase of run ``stops``,
``restart_overflow``, has diversity overflow 128 to 219 times while each
slice waits, with coarse alignment off, and checks the peak of three windows
over its buffer after the restart against the model's. It found that the
model and the RTL differed on a word that arrives at a buffer that held 511
words in a cycle that also reads it: the RTL drops the oldest word and reads
the one after it. The specification's Cycle rules now state that rule and
the model follows it. With the phase the sign-off bench also catches the
selector's ``codeword_read`` mutant in ``u_slice3``, whose phase writes a
``FILL_TARGET`` other than the default before the first restart; the top's
draw catches 29 of 30 (r54).

Known limitations and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Mutant survivors: in the top's draw, the ingress's frame-overwrite compare
  in ``u_slice2``, which the own ingress bench catches; in the slice's, the
  collar's ``bist_fail[0]``, which the own BIST retest catches. The
  selector's ``codeword_read`` mutant in ``u_slice3``, a survivor of r52's
  draw, fails the phase ``restart_overflow`` since r54, and the own select
  bench still runs on it.
- The model cannot see, at a frame start, whether a word arrives at the
  other branch's full buffer in that cycle, which blocks a coarse step; a
  stimulus that reaches that case fails as too close to a timing-dependent
  event; none of r54's runs, ``mixed`` with seeds 1 to 600 among them,
  reaches it.
- No bench run places review row F2's sequence (a branch switched away from
  while stopped, then the other branch stopping); the RTL clears the lock on
  the level of the running flag.
- The test of ``presetn`` in a transfer writes ``FILL_TARGET``'s default
  value, so a lost or doubled transfer to slice 1 is not checked there, and
  its offsets rest on the request's pclk edge as the RTL gives it. The half
  of the TAP fault that concerns Update-IR does not show at the ports and has
  no test. The test of ``rst_n`` in a BIST run rests on the SRAM wrapper's
  own assertions.
- The slice's utilization, 53.90 %, is 0.1 point inside the limit of 2
  points over the 52 % target. The next change that adds cells to the slice
  needs room found elsewhere or a larger outline.
- The top's flow does not see the south-edge split: the slices' views time
  their inputs from the pin, and only the own check holds the top's share.
  r51's top missed it by 28 ps, and r52's meets it by 0.69 ns.
- Sign-off's gate-level runs start from random values, so only the own
  four-state runs show a register that no reset or clock edge loads (r51).
- Carried from 1.3: the south-edge split errs on the safe side (review row
  S7); the slice's gating checks are not among sign-off's five worst paths of
  a group; no crosstalk analysis of the clock controller's mux select; no
  density fill in the delivered GDS; no test pattern generation.


Release 1.4
-----------

Release 1.4 corrects the lock rule. In every release up to 1.3 a
correlation window taken while the diversity buffer had not been read since
the last clear was measured against zeros, since the egress shows the
macro's unwritten word as 0. With a header whose words agree with 0 in
``PEAK_MIN`` bits, that window locked diversity at a wrong lag when it came
back, and a failing main codeword went out where diversity's copy passed
(r40). The plan's review found a second form of the fault (E1): a
measurement outlived an outage of the branch that it measured, so a branch
that stopped and came back with the next frame start was locked on the window
from before its outage, 128 words off in the review's case.

A measurement now locks only if both branches delivered every word of its
span, if main delivered the words before the frame start that a positive lag
compares, and if no outage fell between the frame start that opened its
window and the one that applies it (specification, section Clean
measurements). Otherwise step 2 applies: a coarse step with ``coarse_en``
1, no lock with 0. A selected branch that stops keeps the other branch's
lock, so the switch away from a fading branch stays hitless (review row E5).

Release 1.4 is an ECO on release 1.3's signed-off slice layout, at 130 MHz,
with release 1.3's outline, pins, abstract, top layout and targets kept.
``rtl/``, ``tb/``, ``model/``, ``constraints/`` and ``flow/`` still build
release 1.3, which ``make base-check`` compares with its checksums. The
RTL, bench and model changes are the patches ``eco/rtl.patch``,
``eco/bench.patch`` and ``eco/model.patch``, which ``make eco-sources``
applies to a copy.

What changed:

- RTL (``eco/rtl.patch``): the egress hands the correlator each word's
  delivered flag (the read that it already registered), the correlator counts
  main's delivered words before the frame start and keeps whether both
  branches delivered the whole span, and ``hsw_align`` keeps the outage and
  takes both terms into the register where the peak compare was already
  registered (``meas_peak_ok``), off the one-cycle pointer update. The
  synthesis gains 15 flops (``u_align.outage``, ``running_before[1:0]``;
  ``u_corr.main_run[4:0]``, ``main_before[4:0]``, ``main_kept``,
  ``div_kept``). No port was added or removed.
- Layout (``eco/derive_change.py``, ``eco/lock_clean.tcl``, run r46): the
  flow's change stage adds 81 cells to the routed 1.3 slice (63 gates, the 15
  flops as scan flops in chains 3, 4, 8 and 9, one buffer and two leaf
  buffers of the clock tree) and removes two gates left dead; every other
  cell of 1.3 stays where it was. The top is 1.3's layout read on the new slice abstract.
- Bench and model (``eco/bench.patch``, ``eco/model.patch``): the model
  follows the rule, new directed runs fail on 1.3's RTL and pass on 1.4's,
  the stimulus is timed in core cycles, and a directed phase catches the
  selector's restart-wait mutant. The runs stay twelve: ``rule`` holds the
  phases startup, clean, returns, ``dry_div`` and ``dry_main``, and
  ``silence`` ends with the select bench's scenario. The two simulators took
  different courses in ``mixed`` because it drew main's and diversity's
  delays in one argument list, whose order of evaluation SystemVerilog leaves
  open; each draw now has its own statement, and the traces match.
- Checks: ``make eco-equiv`` proves the ECO'd slice equal to the 1.4 RTL,
  ``make eco-equiv-case`` shows the proof failing on a gate list with one gate
  wrong, ``make check-period`` also judges the survivors' benches' period, and
  ``make check-survivors SURVIVORS_EGRESS_ARGS=+inverted``, which fails on
  1.3, passes on 1.4.
- ``runs/signoff.csv`` holds the rows of ``hsw_slice``, ``hsw_top`` (release
  1.3) and ``hsw_slice_eco``, ``hsw_top_eco`` (release 1.4); the ``_eco``
  rows of release 1.1 (8.695 ns) are gone.

Figures come from run r47, SIGNOFF PASS on both levels with ``--record`` and
the goals ``period_ns`` at most 7.692 and ``power_mw`` within the budget,
and the own checks on the same build (``make own-checks-eco``), and from
``make signoff`` on a clean checkout of ``3666608`` (r49), which gave the same
figures, with the release run and the hand-off on that build. Release 1.4 is
commit ``3666608``; the commits after it change documents and records only.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (r47)
     - hsw_slice_eco
     - hsw_top_eco
   * - sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - setup slack at slow, 7.692 ns (1.3)
     - +0.314 ns (+0.317)
     - +1.248 ns (+1.248)
   * - hold slack at fast (1.3)
     - +0.072 ns (+0.075)
     - +0.040 ns, shift (+0.041)
   * - power at the workload at 130 MHz (goal)
     - 25.36 mW (at most 27.7)
     - 105.16 mW (at most 119.6)
   * - cell area (1.3)
     - 300,185 um2 (298,688)
     - 176,628 um2 (176,628)

Bench runs whose outcome changed from 1.3's RTL to 1.4's:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - 1.3's RTL, 1.4's RTL, and the reason
   * - ``rule``, startup
     - 1.3 locks slice 0 at frame 1 and aligns it at frame 6; 1.4 at frames 2 and 7. The lag is +6 after the restart, and main's words before frame 0's start were never read.
   * - ``rule``, clean
     - 1.3 locks diversity on the zeros of a buffer not read since the clear, and on a window over a buffer that ran dry; 1.4 does not lock (coarse step with ``coarse_en`` 1).
   * - ``rule``, returns
     - 1.3 locks a diversity branch that stopped and came back on the window from before its outage, and sends diversity's 4:192 where main's 4:64 belongs; 1.4 does not lock it and sends main's codeword.
   * - ``rule``, dry_div and dry_main
     - new in 1.4 (a branch that misses words in mid-span and delivers the span's end); pass on 1.4's RTL, fail on either of the two span mutants.
   * - ``silence``
     - 1.3 locks main on a window over main's dry buffer after it came back; 1.4 stays unlocked and takes a coarse step. The hitless switch to diversity when main fades is the same on both.

The other runs give the same report lines on both releases. ``resets``
places each reset alone inside slice 0's window and passes on both.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - run
     - what it gave
   * - r46
     - The ECO on the routed 1.3 slice: 1.3 rebuilt to its checksums, the gate list derived, 81 cells added and 2 removed, equivalence proved and its case failing (``runs/r46_eco_lock_rule.rst``).
   * - r47
     - SIGNOFF PASS with ``--record`` on both 1.4 levels, the own checks of 1.4 on the same build, and the bench's two span phases with sign-off's bench, coverage and mutant checks again (``runs/r47_signoff_1p4.rst``).
   * - r48
     - On r47's build: ``make handoff``, ``handoff-check`` and ``handoff-cases`` pass; ``signoff run --release`` passes on both levels (``runs/r47_signoff_1p4.rst``).
   * - r49
     - ``make signoff`` on a clean checkout of ``3666608``: passed with r47's figures; on its build the hand-off, its check and cases, and ``signoff run --release`` on both levels pass (``runs/r47_signoff_1p4.rst``).

Known limitations and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Mutant survivors: in the top's draw, the ingress's frame-overwrite compare
  and the egress's ``read_seen[1]``, both in ``u_slice2``, which the own
  benches of ``make check-survivors`` catch; in the slice's, the collar's
  ``bist_fail[0]``, which the own BIST retest catches.
- No bench run places a return of a stopped branch between a switch away
  from it and the next frame start (review row E8); the RTL's rule there
  rests on the specification and the equivalence of the layout with the RTL.
- Carried from 1.3: the south-edge split errs on the safe side (review row
  S7); the slice's gating checks are not among sign-off's five worst paths of
  a group; no crosstalk analysis of the clock controller's mux select; no
  density fill in the delivered GDS; no test pattern generation.


Release 1.3
-----------

Release 1.3 is the 130 MHz speed grade: the core clock at 7.692 ns at the
slow corner, with every other target of the specification kept, on release
1.2.1's RTL, ports, outline, pins, macro and slice places, power grid and
channels, and within release 1.2's power budget. Nothing changes at the
pins. A trial of 1.2.1 at the new period (r41) found that its own layout
missed on the slices' south edge and on the pointer update, and that a layout
made for 7.692 ns with 1.2.1's RTL and flow met every path group in
sign-off, in the flow and flat, so release 1.3 changes no RTL.

What changed:

- The core period is set once, in ``constraints/speed_grade.tcl``, which
  every mode's constraints of both levels read, and from which the benches
  take it. ``make check-period`` compares every core clock and core-period
  bound as the timer holds them, the design files, the test protocols, the
  benches' periods and the slice's south-edge shares with it.
- The slice's south edge is split from the top's measured use of it: 3.65 ns
  for the top on the inputs and 2.75 ns on the outputs, the top's worst flat
  share on 1.2.1's layout with 0.35 ns added, in place of half the period.
  ``make check-sta-share`` measures the top's share on every build (3.254 and
  2.394 ns in r42).
- Both levels were laid out anew at 7.692 ns with the flow's settings
  unchanged.
- Timed gate-level runs add the wire to each of a level's ports to its
  driver's arcs (the 1.3 top's load made one such wire 10.1 ps, over what
  the preparation dropped before).

Figures come from run r42, SIGNOFF PASS on both levels with ``--record`` and
the goals ``period_ns`` at most 7.692 and ``power_mw`` within the budget,
and the own checks on the same build, and from ``make signoff`` on a clean
checkout of ``9299482`` (r43), with the release run and the hand-off on that
build (r44). Release 1.3 is commit ``9299482``; the commits after it change
documents, records and own checks of the RTL only.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (r42)
     - hsw_slice
     - hsw_top
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup slack at slow, 7.692 ns
     - +0.317 ns (the macro read)
     - +1.248 ns (the demodulator inputs)
   * - hold slack at fast
     - +0.075 ns
     - +0.041 ns (shift)
   * - power at the workload at 130 MHz (goal)
     - 26.44 mW (at most 27.7)
     - 109.51 mW (at most 119.6)
   * - hold and delay cells by function (limit 8%)
     - 0.98%
     - 5.11%
   * - cell area (1.2.1)
     - 298,688 um2 (299,307)
     - 176,628 um2 (176,019)

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - run
     - what it gave
   * - r40
     - Own benches for the top's two surviving mutants (``runs/r40_survivor_benches.rst``).
   * - r41
     - The trial at 7.692 ns: 1.2.1's layout misses, a fresh layout with only the period changed meets every path group (``runs/r41_trial_130.rst``).
   * - r42
     - Layout, SIGNOFF PASS with ``--record`` on both levels, own checks on the same build (``runs/r42_signoff_1p3.rst``).
   * - r43
     - ``make signoff`` from a clean checkout of ``9299482``, once from start to end: both levels SIGNOFF PASS, own checks passed, ``runs/signoff.csv`` and the routed files as in r42 (``runs/r42_signoff_1p3.rst``).
   * - r44
     - ``signoff run --release`` on r43's build (SIGNOFF PASS, 30 and 31 checks), ``make handoff`` with the views and constraints at 130 MHz, ``handoff-check`` PASS.
   * - r45
     - CI on a clean clone of ``d7a92e7``, passed.

Known limitations and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of 1.2.1 and those found after it (next section) stand. New in 1.3:

- The slice has a new surviving mutant in sign-off's draw, the
  ``!in_codeword`` term of ``u_select.restart_wait`` inverted, which the
  locked bench caught at 8.695 ns and misses at 7.692 ns: its one catching
  run is timed partly in ns, so its events land on other cycles at the new
  period. The draw stays at 28 of 30, over its bar, and an own bench through
  the top's ports (``make check-survivors``, r40) catches the mutant on all
  four carriers. The locked bench's ``mixed`` run also takes a different
  course in the two simulators on the RTL.
- The south-edge split errs on the safe side on both sides: the measured
  input share holds the top's last driver and wire, which the slice's
  constraints count again, and the output share holds the setup uncertainty
  that the slice also takes (design review, S7).
- The slice's clock-gating checks are not among the five worst paths of any
  of sign-off's path groups, so their slack is taken from the flow's
  parasitics (+1.069 ns at ``bist_hold``).

Found after release 1.2.1
-------------------------

These apply to release 1.2.1 and the releases before it. They were found on
the RTL that 1.2.1 freezes, by own benches added after it (run r40), and the
reason that the r20 record gave for the egress's surviving mutant no longer
stands.

- The top's two surviving mutants of sign-off's draw have own benches
  (``make check-survivors``, r40), and sign-off's bench still does not catch
  them. The ingress's overwrite compare shows only with codewords shorter
  than the rules allow. The egress's ``read_seen[1]`` shows at the ports
  within the rules (``doc/results.rst``).
- A correlation window over a diversity buffer that was not read since the
  last clear is measured against zeros. If diversity runs again by the next
  frame start, that measurement can lock it at a wrong lag in place of the
  coarse step. Diversity is then not aligned in the frame after, and a
  failing main codeword there goes out where diversity's copy passed. It
  needs a header whose words agree with 0 in ``PEAK_MIN`` bits, which
  random-like headers do not give and the interface's rules do not exclude.
  ``make check-survivors SURVIVORS_EGRESS_ARGS=+inverted`` shows it and fails
  (r40). The RTL of 1.2.1 keeps it.

Release 1.2.1
-------------

Release 1.2.1 corrects the count of hold buffers and meets the
specification's limit of 8% of cell area by that count, at 115 MHz, on
release 1.2's RTL, ports, outline, pins, macro and slice places, power grid
and channels. Releases 1.0 to 1.2 counted only the cells named ``hold*``; the
check now counts by cell function, every delay cell wherever it stands and
every cell that a hold repair of the flow inserted or turned into a delay
cell, from a record that the flow writes beside each final DEF. Counted so,
the top of 1.2 held 8.64% (r34). Most of it lay on the demodulator inputs,
which in shift count from the clock controller's output for each slice,
0.17 ns before the slice's pin and the slice's whole tree before its input
registers. Release 1.2.1 moves each slice's controller mux into the island in
front of its slice, clocks the slices' demodulator input registers on an
early branch of the slice's tree, within sign-off's rule for port registers,
gives the demodulator inputs plain port buffers, and counts the slices' scan
ports in the flow from the same point as shift does (r35). The top now holds
5.23% and each slice 0.95%.

Figures come from run r36, SIGNOFF PASS on both levels with ``--record`` and
the own checks on the build of ``4cc488f``, and from ``make signoff`` on a
clean checkout of ``f082c55`` (run r37). The release run and the hand-off
ran on a second clean build, of ``b3fd1b7`` (run r38), which is release
1.2.1's commit. The RTL is that of 1.2 (frozen from ``71a1740``).

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - run
     - what it gave
   * - r34
     - The hold-cell count by function on release 1.2's build: top 8.64%, over the limit, slice 0.97%; the hold paths into the slices split into the clock's, the view's and the budget's share (``runs/r34_hold_cells_1p2.rst``).
   * - r35
     - Layouts of 1.2.1, step by step from 6.70% to 5.23% in the top (``runs/r35_hold_cells_fix.rst``).
   * - r36
     - SIGNOFF PASS on ``hsw_slice`` (29 checks) and ``hsw_top`` (30), recorded in ``runs/signoff.csv``; own checks pass on the same build (``runs/r36_signoff_1p2p1.rst``).
   * - r37
     - ``make signoff`` once from a clean checkout of ``f082c55``: both levels SIGNOFF PASS, own checks passed, ``runs/signoff.csv`` and the routed files as in r36 (``runs/r37_clean_signoff.rst``).
   * - r38
     - ``make signoff`` again from a clean checkout of ``b3fd1b7``, then ``signoff run --release`` on both levels (SIGNOFF PASS, 30 and 31 checks), ``make handoff`` and ``handoff-check`` PASS.
   * - r39
     - CI on a clean clone of ``b3fd1b7``, passed.

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (r36)
     - hsw_slice
     - hsw_top
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - hold and delay cells by function (limit 8%)
     - 0.95% (1.2: 0.97%)
     - 5.23% (1.2: 8.64%)
   * - setup slack at slow (func)
     - +0.612 ns (1.2: +0.580)
     - +2.123 ns (1.2: +1.734), the demodulator inputs
   * - hold slack at fast
     - +0.047 ns (1.2: +0.082)
     - +0.036 ns, shift (1.2: +0.058)
   * - power at the workload (goal)
     - 23.39 mW (at most 27.7)
     - 96.97 mW (at most 119.6)
   * - static IR (sign-off)
     - 0.039%
     - 0.306%

The demodulator inputs gain 0.39 ns of setup slack at the top against the
slices' views (+1.734 to +2.123 ns at slow), since their port cell is a plain
buffer and their hold cells are fewer. Inside the slice the early registers
launch 0.36 ns sooner at slow, which the paths that they start gain for setup
(``port_frame`` to ``u_align.above[1]`` +0.818 to +1.310 ns on the flow's
parasitics) and lose for hold, and the demodulator inputs' own setup inside
the slice goes from +2.637 to +2.401 ns against its 4.2 ns budget. The
block's clock skew, flat over all 12,205 sinks, is 0.597 ns at slow against
the limit of 0.7 ns (1.2: 0.224 ns), since the early registers now set its
early end.

Known limitations and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of 1.2 below stand, except the hold-buffer target, which 1.2 missed by
the count by function. New in 1.2.1:

- The mux select of the clock controller (``scan_en & test_mode``) runs as a
  buffered signal net up the die to each island. It is static in each mode,
  but no crosstalk analysis covers a glitch on it (design review, Q5).
- Shift times the demodulator inputs into the scan flops' D pins, which no
  shift edge samples; the check stands as it is, and the early branch and
  the hold cells serve it (design review, Q2).
- 7 of each slice's 13 scan chains begin on a flop behind a clock gate, so
  the scan inputs keep their hold cells (r35, step c).


Release 1.2
-----------

Release 1.2 lowers the block's functional power at the workload by 31%, from
140.75 mW to 96.59 mW (each slice from 32.57 mW to 23.23 mW), at the same
115 MHz and with release 1.1's outline, pins, macro places, power grid and
channels. It puts the register groups that hold on most cycles behind clock
gates: 16 in each slice (the correlator's tap sums, search stages, diversity
line and its copies, both ingress FIFOs, the BIST collar and both
configuration copies) and 21 in the top (each counter, each slice's
snapshot, the BIST controller). Each gate's enable is its group's own load
term or a narrower one shown to give the same outcome (specification,
section Clock gating), and each cites the load duty that run r28 measured at
the workload. The function, the ports and the test protocol are those of
1.1; in shift ``scan_en`` opens every gate, and in capture each gate follows
its enable.

The RTL is frozen from commit ``71a1740``. Its figures come from run r30 on
the build of ``15f317e`` with the sign-off configuration of ``b51fe26``, and
from ``make signoff`` on a clean checkout of ``0d8e2ae`` (run r31), with
the release run and the hand-off on that build at ``e289205`` (run r32).

How it is built
~~~~~~~~~~~~~~~

``rtl/``, ``tb/``, ``model/`` and ``constraints/`` hold release 1.2, and
``make signoff`` lays out both levels from the RTL, signs off the slice and
then the top with ``--record`` and runs the own checks. The floorplan keeps
1.1's abstract by settings: the slice's core size, the top region as 56 rows,
and every signal pin's layer and place from ``flow/hsw_slice_pins.txt`` and
``flow/hsw_top_pins.txt``, written from 1.1's routed DEFs. ``make
check-abstract`` compares both routed levels with 1.1's. The routed database
keeps a scripted ECO stage, ``eco_change`` (``doc/building.rst``), for the
next functional change. The 1.0 and 1.1 targets (``make base``, the ECO of
1.1 and their hand-offs) left the tree; those releases are rebuilt from
their own commits.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - run
     - what it gave
   * - r28
     - Release 1.1's power by class, unit and register group from sign-off's power check, and each group's load duty at the workload (``runs/r28_power_1p1.rst``).
   * - r29
     - The gated RTL: all twelve bench runs pass, ``make check-gating-lockstep`` finds no mismatch with 1.1's units, ``make check-gating-bist-retest`` passes, and both fail on their cases. Layouts until both levels matched 1.1's abstract; each gate's place and clock arrival (``runs/r29_clock_gating.rst``).
   * - r30
     - SIGNOFF PASS on ``hsw_slice`` (29 checks) and ``hsw_top`` (30, after the crossing entry was given the snapshot registers' new names), recorded in ``runs/signoff.csv``; own checks pass on the same build (``runs/r30_signoff_1p2.rst``).
   * - r31
     - ``make signoff`` on a clean checkout of ``0d8e2ae``, once from start to end in 63 minutes: SIGNOFF PASS on both levels with ``--record``, own checks passed; ``runs/signoff.csv`` came out byte for byte as committed, the routed DEF, netlists and parasitics equal r30's, and every compared figure repeated (``runs/r31_clean_signoff.rst``).
   * - r32
     - On r31's build at ``e289205``: ``signoff run --release`` on both levels; ``make handoff LEVEL=hsw_top``, ``handoff-check`` PASS on both levels, ``handoff-cases`` rejected every bad input.
   * - r33
     - CI (``.ci/run``) on a clean clone of ``5b33b0a`` with an empty ``HOME``: passed in 322 s.

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (r30)
     - hsw_slice
     - hsw_top
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - power at the workload (goal)
     - 23.23 mW (at most 27.7; 1.1: 32.57)
     - 96.59 mW (at most 119.6; 1.1: 140.75)
   * - setup slack at slow (func)
     - +0.580 ns (1.1: +0.407)
     - +1.734 ns (1.1: +2.140)
   * - hold slack at fast
     - +0.082 ns (1.1: +0.079)
     - +0.058 ns, shift (1.1: +0.044)
   * - static IR (sign-off)
     - 0.039%
     - 0.322%
   * - hold buffers (own, counted by name)
     - 0.85%
     - 5.93%

The hold-buffer figures above counted only the cells named ``hold*``.
Counted by function, every delay cell and every cell of a hold repair, the
same 1.2 layout holds 0.97% in the slice and 8.64% in the top, over the
specification's limit of 8%, mostly the port column's delay cells and the
hold cells of the demodulator inputs in shift (r34). Release 1.2 missed the
hold-buffer target; release 1.2.1 meets it.

Known limitations and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Mutant survivors: in the slice, ``bist_fail[0]`` of the collar stuck at 0,
  which the locked bench cannot show, since it injects no memory fault; the
  own retest catches it (r30). In the top, the ingress's frame-start
  overwrite compare stuck at 0 and the egress's ``read_seen[1]`` stuck at 1,
  of the kinds that survived in r20, for the reasons that the r20 record
  gives.
- In a two-state simulation whose reset is low from time 0, a gated register
  keeps its initial zeros until its gate first opens, because no reset edge
  occurs and no gated clock edge comes. In hardware the asynchronous reset
  needs no clock. The sign-off bench passes all twelve runs on 1.2 in that
  simulator; the lockstep check starts its variables at ones so that the
  reset is an edge (``checks/gating_lockstep.mk``).
- The lockstep check compares the narrowed groups only on the cycles in
  which they are read, and a unit's free registers only through its outputs.
- The APB register file's configuration copy (184 bits on ``pclk``, 0.39 mW)
  and a few small groups hold but take no gate (r28).
- The GDS holds no density fill; ``make fill`` draws it for a copy of the
  slice's GDS, and the chip's fill must cover the block.
- No test pattern generation has been run, so there is no fault coverage
  figure. The at-speed capture run with delays compares one random pattern
  with its zero-delay unload.
- The flat timing check times slow and fast, not the typical corner.
- The RTL bench cannot see the BIST enables in test mode, since the RTL has
  no chains; gate level covers them.
- ``tdo`` changes on the rising edge of ``tck``, a departure from IEEE 1149.1
  that ``doc/interface.rst`` records.

Release 1.1
-----------

Release 1.1's figures come from commit ``74cba32`` (run r26), which ``make
signoff`` took from a clean checkout through the rebuild of 1.0, the ECO and
whole sign-off of both levels, each ending in SIGNOFF PASS, with the own
checks passing on the same build. Later commits of the release change the
names of the hand-off targets, documents and records only; sign-off with
``--release`` and the hand-off ran at ``1f441a2`` on that build (r27).

Release 1.1 holds every SRAM enable low in scan test. While ``test_mode`` is
1, the SRAM wrapper gives ``A_MEN``, ``B_MEN``, ``A_BIST_MEN`` and
``B_BIST_MEN`` of both macros of each slice their enable and not
``test_mode`` (specification, section SRAMs in scan test). In release 1.0 the
enables followed the shifted data in shift and capture, so every shift edge
read and wrote the buffers at random, ``BIST_EN`` could change while a port
was enabled, against the datasheet rule that the wrapper asserts, the
buffers' content was lost, and shift power carried memory accesses. Release
1.0 listed this as a limitation found by reasoning. In 1.1 the buffers keep
their words through a scan test, and the core is reset after it as before,
with the reset asserted before the clocks start again.

The slice's south-edge and scan outputs are now built for 0.55 pF, the
0.491 pF that the routed top hangs on the heaviest of them (r20) with 12%
added, in place of 0.42 pF. The 1.0 port buffers meet it, so none was
resized.

How it is built
~~~~~~~~~~~~~~~

This section describes the tree at commit ``74cba32``, which rebuilds 1.1.
Release 1.1 is an ECO on the routed 1.0 layout. ``rtl/``, ``tb/``,
``model/``, ``constraints/`` and ``flow/`` stay as in 1.0, and ``make base``
rebuilds the 1.0 databases from them and checks the final DEF and netlists of
both levels against ``runs/release_1.0.sha256``, the checksums of the r21
build of ``f55c295``. The changes of 1.1 to the RTL, the bench, the
gate-level bench and the constraints are patches in ``eco/``
(``rtl.patch``, ``bench.patch``, ``gate_bench.patch``,
``constraints.patch``), which ``make eco-sources`` applies to a copy in
``build/eco/src``.

``make eco`` runs ``make base`` and then the layout ECO ``eco/sram_idle.tcl``
on the routed 1.0 slice. For each macro it adds one ``sg13g2_dlygate4sd3_1``,
which buffers ``test_mode`` from the output of the port buffer, and in front
of each of the four enable pins a ``sg13g2_nor2b_1`` (A the buffered
``test_mode``, B_N the old enable, Y the pin), which gives the enable and not
``test_mode``. That is ten cells per slice. They are placed in free sites
beside the pins with every 1.0 cell locked, and only the 17 nets that the
ECO touched are routed again, although the router may move a few neighbours
too. A plain ``sg13g2_buf_2`` in place of the delay cell left the new
``test_mode`` paths 0.155 ns short of hold at fast (r23), since the flow
constraints time ``test_mode`` at the core clock, as in 1.0. The slice's
views and GDS are then written from the ECO'd slice. The top keeps its 1.0
DEF, netlist and parasitics. Its DEF is read on the new slice abstract and
written again, which changes only the supply pins' attributes in the text,
and its GDS takes the ECO'd slice's.

The sign-off configurations of 1.1 are ``signoff/hsw_slice_eco.toml`` and
``signoff/hsw_top_eco.toml``. Each has a ``[frozen]`` table, with which
sign-off compares the level against its 1.0 DEF. ``make handoff
LEVEL=hsw_top`` gathers the hand-off of 1.1 in ``build/eco/handoff/``, and
``make handoff-1.0`` that of 1.0.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - run
     - what it gave
   * - r23
     - ``make base`` and ``make eco``. The 1.0 databases were rebuilt and matched their checksums, the slice ECO ran, and the top was written again on it. On the flow's parasitics the slice's setup at slow in func went from +0.408 ns to +0.402 ns (+0.386 ns on the flow constraints, where ``test_mode`` is free), with the worst path now ``bist_en`` to ``u_sram_div.u_ram/B_BIST_MEN`` (+0.538 ns before), and its hold at fast stayed at +0.056 ns. The slew, capacitance and fanout check after the ECO is clean at 0.55 pF.
   * - r24
     - Sign-off of 1.1 and the own checks. Sign-off's frozen check on the slice counts 10 cells added, 0 removed, 0 resized, 0 moved and 19 nets routed again, with ports, clock tree, placement, pins, pin order and outline unchanged. Sign-off gave SIGNOFF PASS on the slice (30 checks) and on the top (31), each whole and recorded in ``runs/signoff.csv``. Every zero-delay gate-level run (shift, capture, bist, reset and the new atspeed) passes with no SRAM enable rise while ``test_mode`` is 1, and the same check on the 1.0 netlists names all 32 enable pins. The at-speed run with SDF at slow and at fast loads every chain, takes two pulses from the clock controller and unloads every chain. 0 of its 12,810 unload bits differ from the zero-delay unload, and 456 are unknown in both, from SRAM outputs that the run never reads. An SDF with one flop-to-flop wire in ``u_slice2`` made 10 ns longer gives exactly one differing bit. Gate-level BIST is done within 10,384 ``clk`` cycles with ``STATUS`` ``00000201``.
   * - r25
     - CI (``.ci/run``, ``make ci``) on a clean clone of ``74cba32`` with an empty ``HOME``: passed in 779 s.
   * - r26
     - ``make signoff`` on a clean clone of ``74cba32`` with an empty build folder, once from start to end in 63 minutes: ``make base`` matched the 1.0 checksums, the ECO ran, both levels of 1.1 gave SIGNOFF PASS with ``--record``, and the own checks passed on the same build. ``runs/signoff.csv`` came out byte for byte as committed, and every figure that the record compares with the README repeated (``runs/r26_clean_signoff.rst``).
   * - r27
     - On r26's build at ``1f441a2``: ``signoff run --release`` on both levels, and ``make handoff``, ``handoff-check`` and ``handoff-cases`` of 1.1.

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (r24)
     - hsw_slice
     - hsw_top
   * - sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - setup slack at slow (func)
     - +0.407 ns (+0.585 ns in r20)
     - +2.140 ns, as in r20
   * - hold slack at fast
     - +0.079 ns, as in r20
     - +0.044 ns (shift), as in r20
   * - power at the workload
     - 32.57 mW
     - 140.75 mW
   * - static IR (sign-off)
     - 0.066%
     - 0.402%

The outlines, pins and clock tree are those of 1.0.

The simulator's infeasible timing-check pairs, two per slice at slow in 1.0
and 1.1 alike, are now explained. They are the macros' address setup and hold
checks, which the simulator makes stricter than the Liberty and never looser
(``doc/integration.rst``, section SRAM macros), and no timed run reached the
window that they affect.

Known limitations and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 closes two items of 1.0, the SRAM enables in scan shift and the
nine slice outputs over the 0.42 pF budget. Capture, which 1.0 simulated
without delays only, now also runs with SDF at slow and fast (r24). These
items remain:

- Four mutants of the top survived the bench in r20 (26 of 30 caught, the
  bar 26): the descriptor FIFO's frame-start slot reuse, the unread-buffer
  mask, the BIST port A enable and bit 21 of a counter snapshot. The record
  of r20 gives, for each, why no legal stimulus through the ports shows it
  within the bench's time. The draw on 1.1 (r24) is again 26 of 30 with the
  same four survivors. It holds one new mutant, ``~test_mode`` stuck at 0 in
  the gate on ``B_MEN`` of ``u_slice0``'s main buffer, which the scan run's
  second capture catches.
- The GDS holds no density fill. ``make fill`` draws it for a copy of the
  slice's GDS (r09), and the chip's fill must cover the block.
- No test pattern generation has been run, so there is no fault coverage
  figure.
- The flat timing check times slow and fast, not the typical corner.
- The at-speed capture run with delays compares one random pattern with its
  zero-delay unload; it is no pattern set.
- The RTL bench checks the enable rule at the macros' clock edges in test
  mode, and in RTL no chain exists, so the BIST enables never rise there;
  gate level covers them. The checker bound into the macros is the project's
  own (``make bench-sram-idle``); sign-off's mutant draw runs sign-off's
  bench, which does not see it.
- The own hold-buffer figure counts the cells named ``hold*`` only. With the
  ECO's two delay cells in each slice the share would be 0.68% in place of
  0.67% (limit 8%), and with the top's 296 port-column delay cells the top's
  about 5.9% in place of 3.40%, both worked out from the cells' size and not
  measured by the check (``doc/results.rst``). Counted by function on 1.2,
  the top held 8.64% (r34).
- ``tdo`` changes on the rising edge of ``tck``, a departure from IEEE 1149.1
  that ``doc/interface.rst`` records.

Rebuilding 1.0
~~~~~~~~~~~~~~

Commit ``f55c295`` builds release 1.0. From any commit of release 1.1,
``make base`` rebuilds the same 1.0 databases and checks them against the
checksums of r21. Release 1.2 removed ``make base`` and the ECO targets from
the tree, so 1.0 and 1.1 are rebuilt from their own commits.

Release 1.0
-----------

Release 1.0 is the first signed-off implementation of the hitless
space-diversity branch switch: the top ``hsw_top`` with its four hardened
slices ``hsw_slice``, in IHP SG13G2 at 115 MHz. Its figures come from commit
``f55c295`` (run r20), which ``make signoff`` took from a clean checkout
through GDS and whole sign-off of both levels, each ending in SIGNOFF PASS,
with the project's own checks passing on the same build. Later commits of the
release add checks, documents and records only; the design, constraints and
flow are those of ``f55c295``.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - where
   * - RTL, reference model, testbench
     - ``rtl/``, ``model/``, ``tb/``
   * - constraints of func, shift and capture, both levels
     - ``constraints/``
   * - synthesis, scan, floorplan, grid, placement, clock tree, routing and ECO stages
     - ``flow/``, ``tools/``, ``Makefile``
   * - sign-off configurations and locked limits
     - ``signoff/``
   * - specification, interface, design review, integration notes, results
     - ``doc/``
   * - run table and records, figures of the signed-off runs
     - ``runs/``, ``runs/signoff.csv``
   * - hand-off views of both levels
     - ``make handoff-1.0 LEVEL=hsw_top`` (``make handoff`` up to ``74cba32``), in ``build/handoff/``

Main figures (r20)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - hsw_slice
     - hsw_top
   * - sign-off
     - PASS, 28 checks
     - PASS, 29 checks
   * - setup slack at slow (func)
     - +0.585 ns
     - +2.140 ns
   * - hold slack at fast
     - +0.079 ns
     - +0.044 ns
   * - die
     - 1,677.60 x 559.44 um
     - 1,758.24 x 2,657.34 um
   * - power at the workload
     - 32.56 mW
     - 140.72 mW, slices included
   * - static IR (sign-off)
     - 0.066%
     - 0.402%

The block flat meets setup by +0.408 ns at slow and hold by +0.053 ns at
fast, with 0.173 ns of clock skew at slow and shift edges 9.469 ns apart.
``doc/results.rst`` gives the results of both modes, and
``runs/r20_closure_signoff.rst`` the slack of every mode and corner.

Known limitations and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Four mutants of the top survive the bench (26 of 30 caught, the bar 26):
  the descriptor FIFO's frame-start slot reuse, the unread-buffer mask, the
  BIST port A enable and bit 21 of a counter snapshot. The record of r20
  gives, for each, why no legal stimulus through the ports shows it within
  the bench's time.
- The GDS holds no density fill. ``make fill`` draws it for a copy of the
  slice's GDS (r09), and the chip's fill must cover the block.
- Nine slice outputs carry up to 0.491 pF of the top's wire against the
  0.42 pF that the slice was built for. The top's sign-off and the flat check
  time them at their real loads and pass.
- The SRAMs' enables are not blocked in scan shift, so a scan test leaves the
  buffers' content undefined; a core reset after scan restores operation.
- No test pattern generation has been run, so there is no fault coverage
  figure.
- The timed gate-level runs cover shift, BIST and reset; capture is simulated
  without delays only. The flat timing check times slow and fast, not the
  typical corner.
- The own hold-buffer figure (r20) counts the cells named ``hold*`` only,
  not the top's 296 port-column delay cells on the demodulator inputs; with
  them the top's share is about 5.9%, worked out from the cells' size and
  not measured. Release 1.2.1 counts by function (r34).
- ``tdo`` changes on the rising edge of ``tck``, a departure from IEEE 1149.1
  that ``doc/interface.rst`` records.
