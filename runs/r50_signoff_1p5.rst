r50: release 1.5, laid out anew and signed off on the working build
===================================================================

Release 1.5 mends seven faults of release 1.4 that inputs allowed by the
interface showed at the ports (release notes, Release 1.5). The mends are in
``rtl/``, which now holds 1.4's lock rule as well, and both levels were laid
out anew with 1.4's flow, floorplan, pins and constraints. The ECO script of
1.4 derives changes of next-state logic only; these mends take the
asynchronous reset off the top's snapshot and transfer registers and off
``BIST_EN``, move five TAP registers to the falling edge of ``tck`` behind a
reset synchronizer, add a gap mark to every descriptor slot and change the
pop and restart logic beside the one-cycle pointer update, and the top has no
change stage. A new layout was therefore the one run for both levels.

Tests
-----

Each item has a test in the bench that fails on 1.4's RTL and passes on
1.5's. On 1.4's RTL (commit ``e4dd71a``'s ``rtl/``, which is ``3666608``'s
with ``eco/rtl.patch`` applied) with 1.5's bench and model, Verilator:

::

   fragment:          slice 0 lost codeword 12 (frame 3 word 0, 256 words), which branch 0 holds whole
   restart_repeat:    slice 2 sends codeword 20 (frame 4 word 0, 120 words) from branch 1 again or out of order
   restart_idle:      slice 1 has not started codeword 12 (frame 3 word 0, 200 words) by cycle 3939, although its frame start grew to T words in a cycle of the wait
   restart_stale:     slice 2 sends codeword 48 (frame 3 word 0, 64 words) from branch 1 again or out of order
   return_lost:       slice 0 sent nothing for 81 cycles after codeword 14 (frame 2 word 520, 120 words), while a branch delivered a word in every cycle
   return_jump:       slice 2 lost codeword 61 (frame 3 word 832, 64 words), which branch 1 holds whole
   bist:              BIST start with tck stopped in Update-DR: no BIST run started 71 clk cycles after the falling edge of tck in Update-DR
   bist_reset:        Assertion failed in hsw_tb.dut.u_slice0.u_sram_main.bist_en_quiet_before
   presetn_transfer:  slice 0 codeword start differs: ... branch 0; model ... branch 1   (resets fails the same way)
   apb:               slice 0 ERR_OUT read with rst_n falling 10.0 ns before the pclk edge that registers prdata completed with pslverr 0 and 00000000, which no snapshot copied

On 1.5's RTL every one of these passes, and so do the twelve runs. The first
six are the phases of the new run ``stops``; ``bist_reset`` is the last
phase of ``bist``, ``presetn_transfer`` the last of ``resets``, and
``nolock`` became the last phase of ``rule``, so that the bench keeps the
twelve runs that sign-off accepts. ``restart_stale`` also fails on 1.5's RTL
with the fresh-frame-start condition taken out (review row F1).

Runs that failed on the way
---------------------------

- Sign-off's design check refused the first bench: it reached into the
  design in 65 places (``dut.u_cfg_sync`` to time ``presetn``, the slices'
  configuration ports and the macros' pins), and the mutant check could not
  build it. The two tests now work from the ports: ``presetn`` is swept in
  3 ns steps after the write, and the macro rule is judged by the wrapper's
  own assertions. The four-state bench runs now stop at the first error, so
  that an assertion fails the run there as in Verilator.
- Sign-off's gate-level simulation of the top failed from seed 1 at the
  first clock edge (``bist_en_quiet_after`` in ``u_u_slice0.u_sram_main``).
  A simulator that starts from random values drives the macro pins from
  registers that no reset edge has reached yet, since an internal reset net
  that starts at 0 has no falling edge; 1.4's RTL fails the same way from
  seeds 4, 5 and 8. The wrapper's properties now apply from the first edge at
  which the macro is idle with ``BIST_EN`` low, which every reset gives, and
  they still catch 1.4's fall of ``BIST_EN`` under ``rst_n``. The bench's
  resets now start high, so that the power-on reset is a falling edge.
- The own lockstep check of the clock gates compared the collar's
  ``BIST_EN``, the controller's ``bist_en`` and the snapshot registers with
  release 1.1's copies, which clear them at the reset. It now compares
  ``BIST_EN`` and ``bist_en`` outside the core reset and the snapshot from
  the first copy after each reset.

Layout and sign-off
-------------------

The flow met every group at 7.692 ns on both levels (final reports: slice
+0.282 ns setup at slow, +0.056 ns hold at fast; top +1.217 ns and
+0.059 ns). ``make signoff`` on that build:

::

   SIGNOFF PASS hsw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hsw_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   note: survivor 5 (all): rtl/hsw_bist_collar.sv:185: u_bist_collar.bist_fail[0] stuck at 0
   note: survivor 0 (all): rtl/hsw_ingress.sv:274: 'frame_distance == INDEX_W'(DESC_DEPTH)' stuck at 0, in the logic of u_slice2.u_ingress_div.frame_overwrite
   note: survivor 11 (all): rtl/hsw_select.sv:143: u_slice3.u_egress.codeword_start stuck at 1 in 'codeword_read <= 1'b1;', in the logic of u_slice3.u_select.codeword_read

The project's own checks were started on this build, but the build folder
was lost at a restart of the machine before they ended, so r50 has no own
check results. Run r51 built the same tree again from a clean checkout and
ran them (``r51_clean_signoff_1p5.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.4 (r47, r49)
     - 1.5 (r50)
   * - slice setup at slow, hold at fast
     - +0.314 ns, +0.072 ns
     - +0.332 ns, +0.063 ns
   * - top setup at slow, hold at fast
     - +1.248 ns, +0.040 ns
     - +1.238 ns, +0.035 ns
   * - power at the workload (goal)
     - 25.36 and 105.16 mW
     - 25.51 and 105.76 mW (at most 27.7 and 119.6)
   * - slice cells at synthesis, cell area, utilization
     - 14,188, 300,185 um2, 53.63%
     - 14,409, 303,919 um2, 54.05%
   * - top cells at synthesis, cell area
     - 6,030, 176,628 um2
     - 6,070, 177,748 um2
   * - static IR at the workload (sign-off)
     - slice 0.037%, top 0.325%
     - slice 0.036%, top 0.329%
   * - coverage, top (lines, branches)
     - 99.898%, 99.747%
     - 99.901%, 99.758%
   * - mutants, top and slice (control)
     - 28 of 30, 29 of 30 (20 and 20 of 20)
     - 28 of 30, 29 of 30 (20 and 20 of 20)

The slice's synthesis grew by 221 cells and 20 registers (2,725 to 2,745):
the gap marks (16), ``gap_due`` (2), ``frame_ripe`` (2) and ``frame_fresh``
(2), less ``running_before`` (2), with the rest of the cells in the pop and
restart logic. The top's timed endpoints fell from 17,416 to 15,559 with the
registers whose asynchronous reset was taken off (the 600 snapshot
registers, the transfer registers and the snapshot clear flag).

The survivor in ``u_slice3.u_select.codeword_read`` is new: its mutant ends
the window in which a written configuration value is taken after a restart
at the first advance instead of the first codeword. The own select bench
(``make check-survivors``) now raises slice 3's ``FILL_TARGET`` to 412 while
the streams are held after the restart and before the first codeword, and
the mutant's copy fails it (``check-survivors-case``):

::

   SURVIVOR SELECT FAIL fill target: carrier 3 sent frame 8's start with 336 words of the frame in, expected 413 to 428 at T = 412
   SURVIVOR SELECT FAIL fill target: carrier 3 paused 84 cycles after word 2 of frame 8's start

The restart-wait mutant's patch of that case no longer applied to the new
selector and was moved onto the wait's new condition; the bench still fails
on it with the same eight problems.

Not run on this build: the own checks (see above), ``make signoff`` from a
clean checkout, ``signoff run --release``, ``make handoff`` and its check.
