r20: both levels signed off on one commit
=========================================

``make signoff`` ran once, in one go, in a clean clone of commit ``f55c295``
with an empty build folder: both levels from RTL to GDS (about 4 min), the
slice's whole sign-off with ``--record`` (25 min), the top's (24 min), and
then the own checks. Before the own checks began, the clone was moved to
``a90ca97``, which adds only the antenna check (``checks/antenna*``) to them.

::

   SIGNOFF PASS hsw_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hsw_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` is not applicable in a clone outside the project's own folder, where
the locked limits are not at hand; ``record`` wrote both levels' figures to
``runs/signoff.csv``, against which later runs are compared. Figures of the
top:

::

   die_area_um2=4672241 cell_area_um2=192746 power_mw=140.72 ir_drop_pct=0.40175
   setup_slack_ns=2.13976 hold_slack_ns=0.043578 clock_latency_ns=1.7187 clock_skew_ns=0.05817
   mutants_percent=86.667 control_mutants_percent=100 lines_percent=99.89 branches_percent=99.74

Slack by mode and corner
------------------------

Setup / hold in ns, 5% OCV, the specification's uncertainty. The levels are
sign-off's (the top with the slices' timing views); the block flat is the
project's own check (``make check-sta``), which times slow and fast only.

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 24 24

   * - level
     - mode
     - slow
     - typical
     - fast
   * - slice
     - func
     - +0.585 / +0.283
     - +1.902 / +0.156
     - +2.671 / +0.079
   * - slice
     - shift
     - +20.001 / +0.283
     - +21.318 / +0.156
     - +22.087 / +0.079
   * - slice
     - capture
     - +0.585 / +0.283
     - +1.902 / +0.156
     - +2.671 / +0.079
   * - top
     - func
     - +2.140 / +0.209
     - +3.082 / +0.115
     - +3.594 / +0.058
   * - top
     - shift
     - +4.897 / +0.209
     - +6.284 / +0.115
     - +7.067 / +0.044
   * - top
     - capture
     - +2.140 / +0.209
     - +3.082 / +0.115
     - +3.594 / +0.058
   * - flat
     - func, capture
     - +0.408 / +0.199
     - not timed
     - +3.548 / +0.053
   * - flat
     - shift
     - +5.095 / +0.199
     - not timed
     - +7.020 / +0.053

The flat figures come from the same files (r21 shows the builds identical);
doc/results.rst gives their endpoints. The flat check reads the kit's own
Liberty and the flow's parasitics, sign-off the open flow's copy of the
Liberty and its own extraction, which is why the slice's worst setup differs
(+0.408 flat and in the flow, +0.585 in sign-off).

Worst setup paths at slow, in func
----------------------------------

Slice (sign-off's parasitics, one path per endpoint):

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - endpoint
     - slack
     - what limits it
   * - ``u_sram_main.u_ram/B_BIST_MEN``
     - +0.59
     - ``bist_en``: 4.35 ns budget, 0.99 ns into the 0.85 pF boundary load, a hold delay cell of 0.64 ns, 0.55 ns macro setup
   * - ``u_sram_div.u_ram/B_BIST_MEN``
     - +0.59
     - the same
   * - ``u_sram_main.u_ram/A_BIST_MEN``
     - +0.60
     - the same, port A
   * - ``u_sram_div.u_ram/A_BIST_MEN``
     - +0.61
     - the same, port A
   * - ``u_align.above[1]``
     - +0.66
     - the fill compare after the read-pointer update: 36 levels of logic from ``u_ingress_main.head_index[0]`` in one cycle
   * - ``u_select.in_codeword``
     - +0.92
     - codeword tracking behind the selection
   * - ``u_align.read_ptr[17]``, ``[16]``
     - +1.07, +1.11
     - the read-pointer update with slip and overflow check, one cycle by the specification
   * - ``u_egress.capture_div[2]``, ``[4]``
     - +1.12, +1.16
     - SRAM read data (clock to output) to the capture registers at the macro pins

Top (the slices by their views):

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - endpoint
     - slack
     - what limits it
   * - ``u_slice3/dm_cw_mse[3]``, ``[24]``
     - +2.14, +2.15
     - 3.9 ns demodulator budget, the side column's port delay cell (0.61 ns) and two hold cells (1.0 ns) that hold into the slice needs
   * - ``u_slice2/dm_valid[0]``
     - +2.18
     - the same
   * - ``u_slice3/dm_cw_mse[25]``, ``[6]``, ``[30]``, ``[19]``, ``[2]``
     - +2.18 to +2.20
     - the same
   * - ``u_slice3/dm_cw_mse[8]``, ``[16]``, ``dm_frame_start[1]``
     - +2.20 to +2.24
     - the same

The top's own registers meet setup by more: its worst paths all end at slice
pins, where hold cells stand in front of registers that the slice's input
buffers reach in one cell.

Picture
-------

``r20_routed.png``: the routed top (left, 1,758.24 x 2,657.34 um) and the
routed slice (right, 1,677.60 x 559.44 um, drawn larger), by ``make
routed-picture`` for each level.

.. image:: r20_routed.png
   :width: 640

Mutants
-------

The bench of ``447d992`` catches the slice's three earlier survivors, and
sign-off's draw on the slice is now 30 of 30 and 20 of 20 in control (r20):

- #15, bit 9 of the correlator's argmax compare at tap 19, is set only by a
  count of 512, a whole header matching. The ``lags`` run ends with the header
  flips off and the peak minimum at 1023, so that no slice locks, and puts
  diversity at lags +2, +16, +9 and +1 with every pair in the window
  matching; each status must then show a clean peak of 512 at the target lag.
- #101, the switch event's clear stuck in the first cycle of a BIST hold,
  shows only if the selection changes in that cycle. The ``bist`` run starts
  BIST from the TAP so that the hold cycle is known to the cycle, and lands a
  restart onto diversity in it.
- #109, ``st_locked`` without its reset, cannot show in functional mode: both
  reset synchronizers hold for two edges after ``rst_n`` rises, and the slice
  reloads ``st_locked`` from the reset lock state at the first edge, before
  the top samples it. The ``scan`` run pulses ``rst_n`` in shift with the
  slices locked and clocks only the top's group, through the configuration
  replay and a snapshot, and every slice status must then read 0.

The top's draw stays at 26 of 30 (the bar) and 20 of 20. For each of its four
survivors no legal stimulus through the ports shows it:

- #1, the descriptor FIFO's frame-start slot reuse (``frame_distance == 8``
  stuck at 0). Between a frame start and the 8th codeword start after it lie
  eight whole codewords of 64 to 256 words, so that start comes at frame
  offset 512 or later, after the accept at offset 511 has cleared the frame's
  state; the term then changes nothing. It would differ only with a codeword
  shorter than 64 words, which the input rules exclude.
- #5, the unread-buffer mask of ``u_slice2``'s diversity branch. It changes
  the correlator's input only while diversity's buffer has not been read since
  the last clear, when the macro's output holds the last read before the
  clear: a word that is undefined after power-up and outside the read stream
  that the specification measures over. The model takes such windows as not
  clean, and a silent branch cannot change lock.
- #11, BIST port A's enable in ``u_slice0``'s collar stuck at 0. Port B's
  March writes every address before it reads any, so whatever port A's March
  did is overwritten unseen, and port A's reads feed only its own compare. It
  would show only with a memory fault seen through port A, which cannot be put
  in from the ports; the ``bist`` run already runs BIST over buffers that
  traffic has filled.
- #12, bit 21 of slice 3's ``ERR_DIV`` snapshot. The counter steps at most once
  per diversity codeword, at least 64 cycles, so bit 21 needs 2^21 events,
  about 2^27 = 134,217,728 cycles or 1.17 s of device time at 8.695 ns. The
  bench's simulator runs about 76 to 108 us of device time a second, so one
  run would take about 3 h, against sign-off's 40 s for all runs together;
  the spare of about 17 s reaches bit 11.

The bench also asserts that ``test_mode`` changes only while every clock is
stopped (``bench-test-mode-case`` fails a bench that raises it for 100 ns
while ``clk`` runs).

Hand-off
--------

``make handoff LEVEL=hsw_top`` on the same clone (at ``d811c1a``, whose view
check takes the top's tap pins, grid and unread APB inputs as they are) wrote
both levels' folders in ``build/handoff/``: GDS, DEF, routed netlist and one
with supply pins, abstract, Liberty at slow, typical and fast, SPEF of the
three RC corners, SDC of each mode and corner, the scan chains (61 chains,
12,492 flops, traced through the routed netlists and equal in length to the
stitching reports) and a manifest. Both view checks pass. ``make
handoff-check`` timed the delivered files afresh and compared them with a
session on the committed constraints, the same to 1 ps in every mode and
corner:

::

   session            setup ref       setup    hold ref        hold      (hsw_top)
   func_slow           2.103276    2.103276    0.196606    0.196606
   shift_fast          7.044495    7.044495    0.040334    0.040334
   handoff-check: PASS
   capture_slow        0.343927    0.343927    0.215515    0.215515    (hsw_slice)
   handoff-check: PASS

Each check failed on its bad input: the top's shift constraints at slow
without ``test_clk3`` (six mismatches, among them ``hold of test_clk3_occ is
timed in the reference only``), the slice's func constraints without ``clk``,
views with a pin off its edge and Metal1 opened, and a stitching report one
flop longer than the netlist's chain 0. These sessions read the kit's
Liberty and the hand-off's own extraction, so their slacks differ from
sign-off's by a few tens of ps.

r22: release runs
-----------------

``signoff run --release`` ran on both levels of the same build, from a
checkout of ``0b03fb4`` beside the project's locked limits, where ``lock`` is
judged, and with ``runs/signoff.csv`` holding r20's figures:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hsw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hsw_top: 31 passed; not applicable: frozen, rebuilt, faults

Every recorded figure of both levels came out equal to r20's (setup +0.585
and +2.140 ns, hold +0.079 and +0.044 ns, 32.56 and 140.72 mW, IR 0.066% and
0.402%), as the identical builds of r21 lead one to expect.

Own checks
----------

The own checks of ``make signoff`` passed on the same build (``own checks
passed``; the whole ``make signoff`` took 5,462 s, 91 min):

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - check
     - r20
   * - coverage (own, Verilator)
     - 100.0% of lines and branches
   * - bench's ``test_mode`` rule
     - the bad bench fails on the assertion
   * - gate level, zero-delay and with SDF
     - 61 chains shift at slow and fast, no timing-check violation; BIST over the eight buffers; reset run
   * - flat timing
     - every mode passes at slow and fast; skew 0.173 ns, shift edges 9.469 ns apart
   * - slice boundary
     - worst 59.5% of a capacitance limit (``u_slice0/cfg_addr[3]``, at fast)
   * - hold buffers, utilization, channels
     - 0.67% and 3.40%; 53.96%; 30.66 um
   * - IR at 1.25 times shift power
     - 0.0174% in a slice, 0.1415% from the taps to a slice's cells
   * - current density
     - 56.29% at functional load, 12.83% at shift load
   * - antennas across the slice boundary
     - worst 178.66 of 200 (89.3%), no violation; the copy without diodes: 280 violations
