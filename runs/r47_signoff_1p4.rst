r47: sign-off of release 1.4
============================

Both levels of release 1.4 were signed off whole with ``--record`` on the
build of r46 (``make eco`` at commit ``c5fb5fc``), the slice first, since
the top's run reads the slice's. The own checks of 1.4 ran on the same build
(``make own-checks-eco``).

::

   SIGNOFF PASS hsw_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hsw_top_eco: 31 passed; not applicable: rebuilt, faults, record

Both configurations include the locked limits of their level and keep
release 1.3's goals: ``period_ns`` at most 7.692 and ``power_mw`` at most
27.7 for the slice and 119.6 for the block. The slice's frozen check
compares its layout with 1.3's DEF and allows only the 15 new flops, their
two leaf buffers and the two removed gates (r46). The top's checks that every
cell, wire and pin of 1.3 is unchanged on every layer.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - hsw_slice_eco (1.3's r42)
     - hsw_top_eco (1.3's r42)
   * - setup at slow, func (ns)
     - +0.314 (+0.317)
     - +1.248 (+1.248)
   * - hold at fast, worst mode (ns)
     - +0.072 (+0.075)
     - +0.040 (shift) (+0.041)
   * - power at the workload (mW)
     - 25.36 (26.44)
     - 105.16 (109.51)
   * - static drop at the workload
     - 0.037% (0.039%)
     - 0.325% (0.338%)
   * - clock skew (ns)
     - 0.521 (0.557)
     - 0.135 (the top's own flops and the slices' clock pins)
   * - cell area (um2)
     - 300,185 (298,688)
     - 176,628 (176,628)
   * - mutants caught, all / control
     - 93.3% / 95% (28 of 30, 19 of 20); with ``095dd4b``'s bench 96.7% / 100%
     - 93.3% / 100% (28 of 30, 20 of 20), the same with ``095dd4b``'s bench

The workload's power fell, by 1.08 mW in the slice and 4.35 mW in the block,
because the bench's stimulus is now timed in core cycles: the workload's
steady window runs from 14,611 to 199,219 ns in place of 6,427 to 191,035
ns, and the slice's macro power fell from 10.78 to 9.93 mW over it. The
activity is the bench's, not the layout's; the ECO added 81 cells and
1,497 um2 to the slice.

Bench, coverage and mutants
---------------------------

Twelve runs, all passing on 1.4's RTL. ``rule`` holds the phases startup,
clean and returns, and ``silence`` ends with the select bench's scenario.
On 1.3's RTL ``rule`` fails in each of its phases (startup's lock at frame 1,
clean's lock on zeros and over a dry buffer, returns' codeword from the wrong
frame), and ``silence`` fails where 1.3 locks main on a window over main's dry
buffer after it came back. The other ten runs pass on both releases.
Coverage of the top is 99.897% of lines and 99.746% of branches.

The slice's draw left three mutants alive:

::

   survivor 6 (all): hsw_bist_collar.sv:179: u_bist_collar.bist_fail[0] stuck at 0
   survivor 16 (all): hsw_corr.sv:191: 'frame_start | div_kept' stuck at 1, in the logic of u_corr.div_kept
   survivor 96 (control): hsw_corr.sv:190: u_corr.frame_start inverted in 'frame_start | main_kept'

The first two are of the new logic: a span with a word missing in its
middle and its last words delivered passed for clean. The bench's ``rule``
run then gained two phases, ``dry_div`` and ``dry_main``, in which one
branch's buffer is empty in advances 34 to 39 of a span and delivers again
to its end (``eco/bench.patch`` at ``095dd4b``). Each mutant, patched into
the RTL from ``tests/cases/mutant_div_kept_stuck.patch`` and
``mutant_main_kept_inverted.patch``, fails its phase (slice 0 locked at peak
297 where the model stays unlocked), and 1.4's RTL passes both. Sign-off's
bench, coverage and mutant checks ran again with ``--record`` on that
commit:

::

   hsw_slice_eco: PASS bench 15 of 15, coverage 3 of 3, mutants 2 of 2
     survivor 6 (all): u_bist_collar.bist_fail[0] stuck at 0
     mutants 96.7% (29 of 30), control 100% (20 of 20)
   hsw_top_eco: PASS bench 22 of 22, coverage 3 of 3, mutants 2 of 2
     survivor 0 (all): u_slice2.u_ingress_div.frame_overwrite compare stuck at 0
     survivor 4 (all): u_slice2.u_egress.read_seen[1] stuck at 1
     mutants 93.3% (28 of 30), control 100% (20 of 20)
     lines 99.898%, branches 99.747%

The whole runs' figures of ``runs/signoff.csv`` stay those of ``c5fb5fc``'s
bench; the re-run with ``--only`` renewed the bench figures only, which came
out as before, since the workload run did not change. The slice's first
re-run wrote into sign-off's default folder and emptied the whole run's
power results there, which the own checks read, so its power check ran once
more into that folder (``--only power``: 25.36 mW as before).

The top's draw left the two survivors that 1.3's drew too, both in
``u_slice2``: the ingress's frame-overwrite compare stuck at 0 and the
egress's ``read_seen[1]`` stuck at 1. The own benches of ``make
check-survivors`` catch both on 1.4's RTL, the egress one now on the peak of
the window over the lost branch, since the rule no longer lets those zeros
lock (``check-survivors-case``). ``bist_fail[0]`` of the slice's collar is
caught by the own BIST retest, as in 1.3.

Own checks
----------

``make own-checks-eco`` ran every own check on the 1.4 build and ended with
``own checks of release 1.4 passed``. Ahead of the list it runs
``base-check-case``, ``eco-equiv-case`` (``Verdict: NOT-EQUIVALENT``) and the
egress bench with headers that agree with 0, which passes on 1.4 and fails on
1.3's RTL (``diversity back: slice 0 locked 1, expected 0``). Among the
list's results:

- gate-level shift through every chain of the ECO'd slice (the 15 new flops
  included), memory BIST and at-speed capture, zero-delay and with SDF at
  slow and fast at 7.692 ns: all pass (``check-gate``,
  ``check-gate-timed``);
- hold and delay cells by function: slice 249 cells, 0.97%; top 832 cells,
  5.11%;
- static drop at 1.25 times the load inside a slice at most 0.0111%, and
  over the whole path from the taps at 1.25 times shift load 0.1442%; current
  density 46.26% of the DC limit at functional load and 12.83% in shift;
- the top's share of the slices' south edge 3.251 ns in and 2.397 ns out;
  flat timing as in ``doc/results.rst``;
- ``check-abstract``: die, pins, macro and slice places and supply wiring as
  in release 1.1's abstract; strict antenna deck on the 1.4 top's GDS 178.49
  of 200;
- ``check-survivors`` and its case, with the read mask's mutant caught on
  the peak alone (``SURVIVORS_READ_SEEN_FOLLOWS=0``), and ``check-period``,
  which now judges the survivors' benches' period too.

``coverage``, ``bench-test-mode-case``, ``bench-sram-idle`` and
``check-period`` ran before ``095dd4b``'s bench was applied, and ran again on
it afterwards; all passed both times.

Not run for 1.4 in this record: ``make signoff`` from a clean checkout,
``signoff run --release``, ``make handoff`` and ``handoff-check``, and the
four-state simulator over every run (``make bench-4state-eco``); the bench's
``mixed``, ``startup``, ``silence``, ``clean`` and ``returns`` were run in it
while the bench was written.

r48: release run and hand-off on r47's build
--------------------------------------------

On the same build and commit ``5f8fd42`` (``095dd4b``'s sources and bench,
later commits documents only):

::

   make handoff LEVEL=hsw_top          passed (views, GDS, LEF, Liberty, netlists, SPEF, SDC at 7.692 ns, scan lists)
   make handoff-check LEVEL=hsw_top    handoff-check: PASS
   make handoff-cases LEVEL=hsw_top    passed (the release check refuses 1.3's slice: 2710 flip-flops, 15 expected more)
   SIGNOFF PASS hsw_slice_eco: 31 passed; not applicable: rebuilt, levels, faults   (signoff run --release)
   SIGNOFF PASS hsw_top_eco: 32 passed; not applicable: rebuilt, faults   (signoff run --release)

The hand-off's constraints give ``clk`` a period of 7.692 ns with 0.261 ns
of setup uncertainty in every mode, and its release check counts the 15 new
flops of the ECO'd slice. ``make signoff`` from a clean checkout was not run
for 1.4: it takes about two hours here, and the session's time did not allow
it after r47.

r49: make signoff from a clean checkout of 3666608
---------------------------------------------------

A clean clone of ``3666608``, with an empty ``build/`` and ``HOME``, ran
``make signoff`` in 59 minutes (21:54 to 22:53 UTC), then ``make handoff``,
``handoff-check`` and ``handoff-cases`` and ``signoff run --release`` on both
levels, all on that build:

::

   hsw_slice/final.def: OK   hsw_slice/final.v: OK   hsw_top/final.def: OK   hsw_top/final.v: OK   (make base-check)
   SIGNOFF PASS hsw_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record   (--record)
   SIGNOFF PASS hsw_top_eco: 31 passed; not applicable: rebuilt, faults, record   (--record)
   own checks of release 1.4 passed
   make signoff passed
   release 1.4: build/eco/handoff/hsw_slice/hsw_slice.v holds 2725 flip-flops, release 1.3's 2710 and the 15 of the ECO
   handoff-check: PASS
   SIGNOFF PASS hsw_slice_eco: 31 passed; not applicable: rebuilt, levels, faults   (--release, record 19 of 19)
   SIGNOFF PASS hsw_top_eco: 32 passed; not applicable: rebuilt, faults   (--release, record 19 of 19)

``--record`` wrote ``runs/signoff.csv`` again with every figure as r47 had
recorded it (``git diff`` empty): slice setup +0.314 ns, hold +0.072 ns,
25.359 mW, 300,185 um2; top setup +1.248 ns, hold +0.040 ns, 105.159 mW. The
own checks' flat timing gives the README's figures again: setup +0.310 ns in
func and capture at slow, +4.418 ns in shift, hold +0.055 ns at fast and
+0.202 ns at slow, insertion 1.609 to 2.227 ns and skew 0.618 ns at slow.
Release 1.4 is therefore commit ``3666608``; the commits after it change
documents and records only.
