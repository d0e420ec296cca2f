r10 to r12: the top routed, its first whole sign-off, and the own checks
=======================================================================

r10: the top from placement to GDS
----------------------------------

r03 had left the top placed with a global-route overflow of about 2,200
tracks. The congestion map put all of it on Metal2 in the side margins
beside ``u_slice0``. Reading the nets behind it gave three causes, which the
floorplan now removes one by one:

- Every demodulator and framer port had its buffer in the top region, so
  each of the 380 nets ran from its pin down the margin and back up to its
  slice pin. These buffers now stand, fixed, in a column of rows in each side
  margin beside their slice pin, and fill closes the rest of the column.
- The slices' south pins sat in two clusters. The top's wires to slices 1 to
  3 cross the slices below on TopMetal1, the only open layer over a slice
  (two tracks in a 7.2 um gcell). The pins are now spread evenly, 16.8 um
  apart, and TopMetal1 is no longer held back in the global route.
- Over slice 0 the 281 nets to the upper slices still filled TopMetal1, and
  the margins took the rest. At 40 um instead of 20 um they carry it.

A trial global route on the placed top then overflowed by 12 tracks.

The clock tree brought its own faults. The trunk to slice 3 is 1.7 mm long,
and the tree builder first ran it up the side margin on Metal2, where it
reached the slice with a slew of 1.5 ns. Each slice now has a clock buffer in
a one-row island at the middle of the channel below it, fed by a fixed trunk
driver in the top region, and clock nets keep to Metal5 and TopMetal1. The
estimates priced the trunk as the kit's mean wire and the tree delayed the
whole top to match it, so vertical wires are now estimated as TopMetal1. A
repeater or flop that the placer put in an open margin strip got a clock path
of 6.9 ns, which is why the columns stay closed until hold repair. Hold
repair then gets a strip of 20 um along the slices, where the hold buffers of
the port paths stay short.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - build
     - overflow (tracks)
     - setup at slow (ns)
     - hold at slow (ns)
     - hold at fast (ns)
     - hold buffers
   * - placed, r03 (``f07d725``)
     - about 2,200
     - +1.609
     - --
     - --
     - --
   * - first GDS, ``0ad8f82``
     - 7
     - +2.068
     - +0.204
     - +0.056
     - 2.65%
   * - shift hold repaired, ``ca0e2c3``
     - 7
     - +0.847
     - +0.212
     - +0.059
     - 5.73%

The flow constraints time the demodulator and framer ports against ``clk``
only. In shift they count from the clock controller's outputs, which only the
shift mode's generated clocks carry, so the first sign-off run (r11) found
their hold short. The ``eco_shift`` stage now reads the routed database with
the shift mode's own constraints and repairs hold there (264 endpoints, 494
buffers), before the ``eco`` stage goes back to the flow constraints. It
costs 1.2 ns of setup at slow on the demodulator paths, which had 2.1 ns.

Figures of ``ca0e2c3`` (``make final gds LEVEL=hsw_top``): die 1,758.24 x
2,657.34 um (1.51:1), top region 1,748.64 x 211.68 um, channels 30.24 um,
11,013 cells in the top and 17,372 in each slice (80,501 in the block), no
router or antenna violation. In shift mode after its repair: setup +3.571 ns
and hold +0.212 ns at slow, hold +0.059 ns at fast.

r11: the top's first whole sign-off run
---------------------------------------

``signoff run signoff/hsw_top.toml`` on commit ``169c370`` (the first GDS
build). 25 checks passed, among them electrical, clocks, sdc, constrained,
crossings, equivalence, the gate-level simulation, bench, mutants, power and
IR. The checks that failed, and what was done:

::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 18 unread inputs not listed under [[allow]] ...: pstrb[2], pstrb[3], pwdata[16] ...
   FAIL  slack        69 of 72 items passed
         fail hold/shift/slow_1p08V_125C: -0.51934 ns, dm_cw_mse[72] to u_slice2/dm_cw_mse[8]; 281 of 3868 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.34515 ns, dm_data[82] to u_slice2/dm_data[18]; 296 of 3868 endpoints miss
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row hsw_top:routing: remove the row
   ERROR lvs          10 of 11 items passed
         error inside/hsw_slice: nothing shows that this macro is clean: ... sign that off first

- The register file takes only ``pwdata[15:0]`` and ``pstrb[1:0]``, since no
  writable field lies above bit 15. The other bits are listed under
  ``[[allow]]`` with that reason.
- Shift hold: the ``eco_shift`` stage above.
- The pending row for the top's routing is removed.
- LVS of the top needs the slice's own sign-off run first, so the slice is
  signed off again on the current build before the top (r13).

The IR check passed, but with the slices at their Liberty power, which is
none. The slice's own sign-off run gives the top its power.

r12: the project's own checks on ``ca0e2c3``
---------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - check
     - result
   * - ``make check-gate``
     - pass: all 61 chains shift their pattern through (top 190, 162, 162,
       190, 190, 190, 190, 190, 188 flops; each slice 12 x 209 and 202), two
       capture pulses on each clock controller output, memory BIST over the
       eight macros, no control output unknown in or after reset; each bad
       input fails
   * - ``make check-sta``, flat
     - timing passes in func, shift and capture at slow and fast; ``clk``
       insertion 1.765 to 2.429 ns and skew 0.664 ns at slow (limits 4.6 and
       0.7 ns), 0.251 ns at fast; closest shift edges 9.190 ns apart (limit
       6 ns)
   * - ``make coverage``
     - lines 921 of 921, branches 380 of 380; one run alone gives 87.8% and
       72.9% and fails
   * - ``make check-physical``
     - hold buffers 0.66% of the slice's cell area and 5.73% of the top's
       (limit 8%); slice utilization 53.96% (the flow's limit 52 + 2%);
       channels 30.66 um between the slices' placed edges (limit 40 um);
       static drop at 1.25 times shift power, from the gate-level shift
       activity: 0.0129% inside a slice (limit 0.75%), 0.2059% from the taps
       to a slice pin (limit 1.25%), 0.2201% in all (limit 2%); current
       density at shift load 15.9% at worst (limit 70%); at functional load
       (r14's power) the top misses: VSS Metal1 rails near the south taps at
       100.45% and the north join's TopVia2 cuts at 76.17%

The shift activity covers every signal net of the slices and 98.5% of the
top's. Each physical check was seen failing on its bad input during its
writing (r12's cases: a heavier hold-buffer share, a short core, a wide
channel, one supply pin, two taps removed, heavier loads and currents).

r13: the slice's whole sign-off run
-----------------------------------

``signoff run signoff/hsw_slice.toml`` on commit ``d2e0f3d``, the slice as
the top reads it (pins spread, eco stages): SIGNOFF PASS, 30 checks in 20
minutes.

::

   PASS  slack        57 of 57 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS hsw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +1.092 ns at slow, hold +0.080 ns at fast and +0.293 ns at slow, clock
latency 0.728 ns and skew 0.073 ns, 32.54 mW at the workload, drop 0.0495%,
utilization 53.96%, mutants 29 of 30 and 18 of 20 in control. Density is not
checked: the signed-off GDS holds no fill (r09).

r14: the top's whole sign-off run, and the grid near the taps
-------------------------------------------------------------

``signoff run signoff/hsw_top.toml`` on commit ``d2e0f3d``, after r13: 30
checks pass, DRC and LVS among them, and only ``record`` fails, since
``runs/signoff.csv`` had no row for the top yet.

::

   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for hsw_top: run once with --record, and commit it
   SIGNOFF FAIL hsw_top (not signed off): 30 passed; failed: record

Setup +0.911 ns at slow, hold +0.059 ns at fast, clock latency 2.31 ns and
skew 0.061 ns, 140.87 mW with each slice at the 32.54 mW of its own run, drop
0.536% from the six taps a rail (limit 1.0%), 11,085 cells placed at the top.

The current-density check at functional load then found the south taps'
rails and the north join's vias over 70% (r12). The current that spreads
between the straps near the taps ran in the top region's Metal1 rails. The
south and north margins now carry two pairs of joins each, every one with its
own vias to the taps' straps (commit ``f1a1142``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - worst share of the DC limit
     - ``d2e0f3d``
     - ``f1a1142``
   * - functional load, top
     - 100.45% (VSS Metal1)
     - 61.27%
   * - shift load, top
     - 15.87%
     - 16.45%
   * - shift drop, taps to a slice pin, at 1.25 times
     - 0.2059%
     - 0.1575%

The two pairs, evenly spaced, put the upper join of the south margin 1.78 um
from the top region's first rail, whose via stacks then went. r15, a whole
sign-off run on ``f1a1142`` stopped after its IR check, read a drop of 1.18%
on VSS at a cell of that row (limit 1.0%), against 0.536% in r14. With the
margins' joins set 1.5 um lower (``f498fcb``) a power and IR run read 0.453%,
and the current-density check 67.52% at functional load and 17.33% at shift
load.

r16: the top's whole sign-off run with ``--record``
---------------------------------------------------

``signoff run signoff/hsw_top.toml --record`` on commit ``f498fcb``: 29 checks
pass, and ``electrical`` fails on two slice output pins, over their
capacitance limit at slow and typical in every mode. The row for the top in
``runs/signoff.csv`` was written by this run.

::

   FAIL  electrical   22 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_slice1/st_lag[0] 338.1 fF (at most 300), u_slice1/st_lag[3] 312.9 fF (at most 300)
   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL hsw_top (not signed off): 29 passed; failed: electrical

Setup +0.922 ns at slow, hold +0.065 ns at fast, clock latency 2.13 ns and
skew 0.064 ns, 141.22 mW, drop 0.453%, 10,975 cells placed at the top. The
slice's status outputs leave it through its own port buffers, which drive
the top's wires down over slice 0, and no row near the slice pins can hold a
repeater. The miss is listed in ``signoff/pending``; stronger port buffers on
the slice's outputs are the fix that the next round takes. r14 on
``d2e0f3d`` passed this check, with the same wires placed a little differently, so the margin is small
either way.

r17: the project's own checks on ``f498fcb``
---------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - check
     - result
   * - ``make check-gate``
     - pass, as in r12
   * - ``make check-sta``, flat
     - timing passes in every mode at slow and fast: setup +0.814 ns in func
       and capture at slow, hold +0.061 ns at fast; ``clk`` insertion 1.743
       to 2.244 ns and skew 0.501 ns at slow, 0.172 ns at fast; closest shift
       edges 9.246 ns apart at slow and 9.646 ns at fast
   * - ``make check-physical``
     - hold buffers 0.66% and 5.05%; utilization 53.96%; channels 30.66 um;
       shift drop 0.0129% in a slice and 0.1585% from the taps at 1.25 times;
       current density 67.52% at functional load (a VSS Metal1 rail beside
       the south tap's strap) and 17.33% at shift load (limit 70%); every bad
       input caught once its top IR case drew ten times the slices' current
       instead of four, which the stronger grid no longer failed on
   * - ``make coverage``
     - pass, as in r12

