Starogard-HSW results
=====================

This document gives the measured results of the routed block in functional
and shift mode, for chip integration and for the record. Every figure here
comes from run r20, which is the build of commit ``f55c295`` (routed files
dated 2026-12-20, slice 20:33 UTC and top 20:35 UTC). The figures come from
the project's own checks and from sign-off's partial power runs
(``--only power``) on the same build. Sign-off's whole runs of r20, which
pass on both levels, and their slack in every mode and corner are in the run
record ``runs/r20_closure_signoff.rst``.

Both levels were extracted once, with the kit flow's rules, and the same
parasitics serve the slow and the fast corner. The two corners therefore
differ in their libraries only. Slow is 1.08 V and 125 C, fast is 1.32 V and
-40 C (the SRAM's fast library is at -55 C).

Timing
------

Per level
~~~~~~~~~

We timed each level alone in its own session per mode and corner (``sta``,
one thread). A session reads the corner's Liberty, the level's ``final.v``
and ``final.spef``, and the mode's SDC with every clock propagated, as the
flat check does. The slice runs under ``constraints/hsw_slice/``. The top
runs under ``constraints/hsw_top/`` and reads the slices as their timing
views of the same corner. Every driver of the slice has parasitics. The top
has four drivers without them, the slices' ``st_ready`` pins, which drive no
net of the top.

Slacks are in ns. Register names drop the synthesis suffix (``$_DFF_PP0_``)
and name the pin only where it is not ``D``. Func and capture gave the same
figures at each level, so they share a row.

.. list-table:: Worst slack of each level alone, r20
   :header-rows: 1
   :widths: 8 12 7 22 9 42

   * - level
     - mode
     - corner
     - setup, worst endpoint
     - hold
     - worst hold endpoints
   * - slice
     - func, capture
     - slow
     - +0.408, ``u_align.above[1]``
     - +0.224
     - ``u_regs.bus_sel`` +0.224, ``u_bist_collar.macro_addr[7]`` +0.227, ``u_bist_collar.data_q`` +0.232
   * - slice
     - func, capture
     - fast
     - +2.606, ``u_sram_div.u_ram/B_BIST_MEN``
     - +0.056
     - ``u_bist_collar.macro_addr[7]`` +0.056, ``u_bist_collar.data_q`` +0.059, ``u_ingress_div.port_frame`` +0.059
   * - slice
     - shift
     - slow
     - +19.946, ``u_sram_main.u_ram/B_BIST_MEN``
     - +0.224
     - as in func at slow
   * - slice
     - shift
     - fast
     - +22.022, ``u_sram_div.u_ram/B_BIST_MEN``
     - +0.056
     - ``u_bist_collar.macro_addr[7]`` +0.056, ``u_bist_collar.data_q`` +0.059, ``u_regs.bus_data[6]/SCD`` +0.059
   * - top
     - func, capture
     - slow
     - +2.114, ``u_slice3/dm_cw_mse[3]``
     - +0.199
     - ``u_tap.u_status_sync.stage2[0]`` +0.199, ``stage2[4]`` +0.227, ``stage2[2]`` +0.240, ``u_occ.core_scan_en_last`` +0.241
   * - top
     - func, capture
     - fast
     - +3.549, ``u_slice3/dm_cw_mse[3]``
     - +0.053
     - ``u_tap.u_status_sync.stage2[0]`` +0.053, ``stage2[4]`` +0.066, ``stage2[2]`` +0.071, ``u_occ.core_scan_en_last`` +0.072
   * - top
     - shift
     - slow
     - +5.093, ``slice_status[75]``
     - +0.199
     - as in func at slow
   * - top
     - shift
     - fast
     - +7.020, ``slice_status[75]``
     - +0.053
     - as in func at fast

No endpoint of either level violates in any mode or corner. The slice's
figures match its flow report ``final_timing.rpt`` (setup +0.408 and hold
+0.224 at slow, +2.606 and +0.056 at fast).

Flat over the block
~~~~~~~~~~~~~~~~~~~

``make -j2 check-sta`` times the whole block with the slices as netlists
and their own parasitics. Every session passed, with no unconstrained
endpoint, no driver without parasitics and no pulse-width violation. Its
report gives the worst endpoint of each kind of check.

.. list-table:: Flat timing, ``check-sta``, r20
   :header-rows: 1
   :widths: 10 8 30 30 22

   * - mode
     - corner
     - setup, worst endpoint
     - hold, worst endpoint
     - removal
   * - func
     - slow
     - +0.408, ``u_slice0/u_align.above[1]``
     - +0.199, ``u_tap.u_status_sync.stage2[0]``
     - +0.366
   * - func
     - fast
     - +3.548, ``u_slice3/u_ingress_main.port_mse[3]``
     - +0.053, same
     - +0.116
   * - shift
     - slow
     - +5.095, ``slice_status[75]``
     - +0.199, same
     - +0.366
   * - shift
     - fast
     - +7.020, ``slice_status[75]``
     - +0.053, same
     - +0.116
   * - capture
     - slow
     - +0.408, ``u_slice0/u_align.above[1]``
     - +0.199, same
     - +0.366
   * - capture
     - fast
     - +3.548, ``u_slice3/u_ingress_main.port_mse[3]``
     - +0.053, same
     - +0.116

Removal is worst at ``u_tap.state[0]/RESET_B`` in every mode. Output hold
is +0.393 ns at slow and +0.132 ns at fast, at ``tdo``. The worst hold of
the block sits in the top's TAP status synchronizer, so the flat check and
the top alone agree on it. At fast the slice alone reads +2.606 ns of setup
and the flat block +3.548 ns. The slice's worst path starts at ``bist_en``
with the full south-edge budget of 4.35 ns, which in the block is a real
register of the top.

The same sessions check the clock tree, the shift edges and the slice pins.

.. list-table:: Clock tree, shift separation and slice boundary, ``check-sta``, r20
   :header-rows: 1
   :widths: 45 20 20 15

   * - figure
     - slow
     - fast
     - limit
   * - ``clk`` insertion over 12,205 sinks, func
     - 1.640 to 1.813 ns
     - 0.715 to 0.787 ns
     - 4.6 ns
   * - ``clk`` skew, func
     - 0.173 ns
     - 0.072 ns
     - 0.7 ns
   * - closest pair of shift groups
     - 9.469 ns
     - 9.758 ns
     - at least 6 ns
   * - worst net through a slice pin (``u_slice0/cfg_addr[3]``, shared with ``u_slice1``, capacitance)
     - 59.4%
     - 59.5%
     - 80%

Hold buffers
~~~~~~~~~~~~

From the flow's ``final_hold_buffers.rpt`` of each level, and the same again
from ``check-hold-buffers`` in ``make check-physical``.

.. list-table:: Hold buffers, r20
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - level
     - buffers
     - area (um2)
     - share of cell area
     - limit
   * - slice
     - 199
     - 2,017.6
     - 0.67%
     - 8%
   * - top
     - 536
     - 6,550.0
     - 3.40%
     - 8%

Power and static IR
-------------------

Loads
~~~~~

Functional load is sign-off's power of each level at its workload, typical
corner, from ``signoff run ... --only power`` on r20. The slice draws
32.564 mW and the top's own logic 10.465 mW. Sign-off notes that the
activity comes from a run without cell delays, so glitch power is left out.
Shift load comes from ``make gate-activity``, 200 shift periods of 50 ns
after 220 that loaded all 61 chains, on the routed netlists. It covers every
signal net of the top and of each slice. In shift the slices draw 7.179 to
7.319 mW each and the top's logic 4.520 mW.

.. list-table:: Supply current of each slice, ``check-physical``, r20
   :header-rows: 1
   :widths: 40 30 30

   * - load
     - per slice
     - source
   * - functional
     - 27.137 mA
     - sign-off power of the slice
   * - shift
     - 5.983 to 6.099 mA
     - shift dump of each instance

How the 2% is shared
~~~~~~~~~~~~~~~~~~~~

The specification allows 2% of static drop on the 1.2 V supply at 1.25 times
the load. The
solver's grid is linear, so the drop at 1.25 times the load is exactly 1.25
times the drop at the load, and the limit at the load itself is 1.6%. The
slice takes 0.6% of that (``ir_drop_pct`` in ``signoff/hsw_slice.limits.toml``)
and the top 1.0% from the taps to the slice pins
(``signoff/hsw_top.limits.toml``). ``check-physical`` reports every drop at
1.25 times the load, so it compares against 0.75% inside a slice, 1.25% in
the top, and 2.0% for the whole path from a tap to a slice's cells, which is
the top's drop at the slice pins plus the slice's own worst drop.

Drops
~~~~~

Each row gives the worst drop at 1.25 times the load on each net. Slice
coordinates are the slice's own, top coordinates the die's, in um. A top
load named ``phys_load_u_sliceK_...`` is a point where slice ``K`` draws its
current from the top's straps.

.. list-table:: Static IR at 1.25 times the load, ``check-physical``, r20
   :header-rows: 1
   :widths: 10 10 8 12 10 50

   * - load
     - level
     - net
     - worst drop
     - limit
     - where
   * - func
     - slice
     - VDD
     - 0.0354%
     - 0.75%
     - ``FILLER_55_2323`` at 1125.36, 219.24
   * - func
     - slice
     - VSS
     - 0.0826%
     - 0.75%
     - ``FILLER_85_1706`` at 829.20, 336.42
   * - func
     - top
     - VDD
     - 0.5399%
     - 1.25%
     - pins of ``u_slice2`` (``phys_load_u_slice2_VDD_6410`` at 1205.40, 1629.82)
   * - func
     - top
     - VSS
     - 0.5853%
     - 1.25%
     - pins of ``u_slice1`` (``phys_load_u_slice1_VSS_5041`` at 1175.40, 1329.31)
   * - shift
     - slice
     - VDD
     - 0.0095%
     - 0.75%
     - ``u_slice1``, ``FILLER_0_2002`` at 972.00, 15.12
   * - shift
     - slice
     - VSS
     - 0.0174%
     - 0.75%
     - ``u_slice0``, ``FILLER_85_1711`` at 831.60, 336.42
   * - shift
     - top
     - VDD
     - 0.1280%
     - 1.25%
     - pins of ``u_slice2`` (``phys_load_u_slice2_VDD_5960`` at 665.40, 1589.82)
   * - shift
     - top
     - VSS
     - 0.1316%
     - 1.25%
     - pins of ``u_slice1`` (``phys_load_u_slice1_VSS_4614`` at 635.40, 1299.31)

The top's own cells see at most 0.4979% in func (VSS, ``column_fill_11681``)
and 0.1175% in shift.

.. list-table:: Whole drop from a tap to a slice's cells, r20
   :header-rows: 1
   :widths: 15 45 20 20

   * - load
     - worst
     - drop
     - limit
   * - func
     - VSS, slice 0.0826% plus top 0.5853% at ``u_slice1``
     - 0.6679%
     - 2.0%
   * - shift
     - VSS, ``u_slice1``
     - 0.1489%
     - 2.0%

The shift row is the check's own figure. The func row is the sum of the two
worst drops above, which the check does not print for functional load. It is
an upper bound, since the two worst points need not lie on one path. At functional
load ``check-physical`` only reports the drop, since sign-off's ``ir`` check
judges it, and every slice draws the power of the one slice run.

Current density
~~~~~~~~~~~~~~~

Current density is taken at the load itself against 70% of each layer's DC
limit in the technology LEF. The table gives the worst of VDD and VSS on each
layer, and for the shift slice the worst of the four instances.

.. list-table:: Current density, share of the DC limit, ``check-physical``, r20
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - layer
     - func, slice
     - func, top
     - shift, slice
     - shift, top
   * - Metal1
     - 10.56%
     - 40.50%
     - 2.06%
     - 12.58%
   * - Via1 to Via4
     - 11.47%
     - 16.83%
     - 1.45%
     - 4.69%
   * - Metal2 to Metal5
     - 1.50%
     - 4.69%
     - 0.20%
     - 1.14%
   * - TopVia1
     - 4.04%
     - 5.25%
     - 0.47%
     - 1.46%
   * - TopMetal1
     - 0.00%
     - 5.55%
     - 0.00%
     - 1.24%
   * - TopVia2
     - --
     - 56.29%
     - --
     - 12.83%
   * - TopMetal2
     - --
     - 14.37%
     - --
     - 3.59%

The highest share is the TopVia2 array where the north tap's TopMetal2
strap meets the margin's TopMetal1 joins (VSS, 871.48, 2645.15). The top's
Metal1 worst is a VSS rail at 892.15, 64.26, beside the south tap. The slice
is fed over its TopMetal1 supply pins, so its own runs show no current along
TopMetal1. Every layer stays under the limit, and ``check-current-density``
passed. Metal1 inside cell and macro pins is reported but not judged, at most
0.5981 mA/um (VDD, top, func).

Gate-level simulation
---------------------

All runs use the routed netlists of both levels with the kit's cell and SRAM
models. ``make check-gate`` runs them in zero delay. ``make check-gate-timed``
runs them with SDF written from the routed parasitics at slow (the latest
values) and at fast (the earliest), with every timing check of the models on,
so that a violation makes its flop unknown.

Scan chains
~~~~~~~~~~~

Every chain was shifted and its length measured against the stitching
report. The lengths below are the measured ones, and they equal the report's
for all 61 chains.

.. list-table:: Shift of all 61 chains, r20
   :header-rows: 1
   :widths: 10 14 14 10 22 10 20

   * - group
     - owner
     - test clock
     - chains
     - lengths (flops)
     - flops
     - zero delay, slow, fast
   * - 0
     - top
     - ``test_clk[0]``
     - 9
     - 162, 162, 188 and six of 190
     - 1,652
     - pass, pass, pass
   * - 1
     - ``u_slice0``
     - ``test_clk[1]``
     - 13
     - twelve of 209 and one of 202
     - 2,710
     - pass, pass, pass
   * - 2
     - ``u_slice1``
     - ``test_clk[2]``
     - 13
     - twelve of 209 and one of 202
     - 2,710
     - pass, pass, pass
   * - 3
     - ``u_slice2``
     - ``test_clk[3]``
     - 13
     - twelve of 209 and one of 202
     - 2,710
     - pass, pass, pass
   * - 4
     - ``u_slice3``
     - ``test_clk[4]``
     - 13
     - twelve of 209 and one of 202
     - 2,710
     - pass, pass, pass

The block holds 12,492 scan flops, and the longest chain is 209 flops
against the limit of 250.

Timing checks
~~~~~~~~~~~~~

Each timed run annotates five SDF files, the top's and one per slice
instance. Every entry was applied in every run, and no timing check fired.

.. list-table:: SDF annotation and timing checks per run, ``check-gate-timed``, r20
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - scope
     - cell delays, slow
     - wires, slow
     - checks, slow
     - checks, fast
     - violations, slow
     - violations, fast
   * - top
     - 37,902
     - 26,758
     - 28,682
     - 28,682
     - 0
     - 0
   * - each slice
     - 70,422
     - 44,880
     - 46,968
     - 46,970
     - 0
     - 0
   * - block
     - 319,590
     - 206,278
     - 216,554
     - 216,562
     - 0
     - 0

The violation counts hold for each of the six runs (shift, BIST and reset at
slow and at fast).

Memory BIST, capture and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The BIST run starts March C- from the TAP (``MBIST_CTRL``) with ``clk`` at
8.695 ns and polls ``MBIST_STATUS`` until busy falls. In zero delay and in
both timed runs BIST was done within 10,384 ``clk`` cycles of the start (the
figure includes the TAP polling after the end), with no failure bit set over
the eight buffers, and APB ``STATUS`` read ``00000201``.

The capture run (zero delay only) gave two pulses on each of ``clk_occ[0]``
to ``clk_occ[4]`` in both captures, 8.696 ns apart (the bench's half period
of 4.3475 ns rounds to 4.348 ns at its 1 ps precision), and two on
``pclk_occ``, 20.000 ns apart. The reset run checked the
control outputs in reset and at 8 points after it, with no unknown bit, in
zero delay and at both timed corners.

.. list-table:: Run times, r20
   :header-rows: 1
   :widths: 50 50

   * - target
     - wall time
   * - ``make check-gate``, four runs and five bad inputs
     - 24 s
   * - ``make check-gate-timed``, SDF, six runs and four bad inputs
     - 5 min 11 s
   * - timed shift run, slow and fast
     - 14 s and 12 s
   * - timed BIST run, slow and fast
     - 39 s and 32 s
   * - timed reset run, slow and fast
     - 2 s each
   * - ``make -j2 check-sta``, six sessions and four bad inputs
     - 8 min 11 s
   * - one session of a level alone
     - 8 to 20 s
   * - sign-off power, slice and top (``-j 3``)
     - 3 min 32 s and 2 min 7 s
   * - ``make gate-activity``
     - 11 s
   * - ``make check-physical``, with its seven bad inputs
     - 16 min 38 s

What the timed runs do not time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDF is fitted to the simulation netlists and to the kit's models before
the runs (``tb/gate/sdf_prepare.py``), and some of it cannot be timed there:

- The D setup and hold checks of the synchronizers' first stages are removed
  (124 checks on 31 stages in the top, 4 on 1 stage in each slice), because
  those flops sample another clock's data by design.
- The SRAM's bit-mask checks are removed (512 per slice). The kit's Liberty
  and model give them different conditions, so no check of the model takes
  them. The design ties every mask pin high, so they could never fire.
- The SRAM's other checks keep their condition on the clock event only (862
  at slow, 864 at fast per slice), since the simulator applies an SDF check
  only where both events carry the same condition.
- The SRAM's read delays are copied from the functional clocks to the BIST
  clocks (64 arcs per slice), so BIST reads are timed with the functional
  read arcs.
- Wires to a level's own ports are left out (180 in the top, at most
  0.0001 ns, and 63 per slice, at most 0.0010 ns). The top's 516 wires into
  the slice pins are moved into each instance's SDF.
- Fill, decap and antenna cells have no function and are not simulated.
- Capture is run in zero delay only. The timed target has no capture run.
- The simulator reports 2 infeasible negative timing-check pairs in each
  slice at slow (none at fast, none in the top). Which checks these are, and
  how the simulator places them, was not looked into.

Checks seen failing on bad inputs
---------------------------------

Every target above also ran its bad-input cases on r20's files, and each case
failed with its expected message, so the targets passed.

- ``check-gate`` rejected broken scan wiring (``scan_out[22]`` and ``[23]``
  never give back their patterns, and the chains at ``scan_in[14]``, ``[27]``,
  ``[40]`` and ``[53]`` measure 149 of 209 flops), a broken clock controller
  (20 pulses where 2 are due), ``B_DOUT[5]`` of ``u_slice2.u_sram_div.u_ram``
  stuck at 0 (BIST reports that macro, fail bit 5), ``fr_valid`` without reset
  (``fr_valid[2]`` unknown in reset), and a cell without a model.
- ``check-gate-timed`` rejected a scan flop of ``u_slice2`` that needs its
  scan input held 5 ns (128 ``$hold`` violations on ``u_corr.total[317]``, and
  ``scan_out[40]`` fails alone), a read data bit of
  ``u_slice1.u_sram_main.u_ram`` held at 1 (BIST reports that macro, fail bit
  2), a 100 ns reset delay on ``fr_valid`` of ``u_slice2``, a net without
  parasitics, the top's SDF given for the slice, and an SDF whose SRAM checks
  were not fitted.
- ``check-sta`` rejected a late clock branch (121 hold violations in
  ``u_slice0``, WNS -2.826 ns, and ``tdo`` unconstrained), a late branch into
  ``u_slice3`` (insertion 12.008 ns, skew 10.368 ns), a late shift group
  (groups 2 and 3 4.772 ns apart), and a heavy load on ``u_slice2/dm_data[5]``
  (334.7% of its capacitance limit).
- ``check-physical`` rejected more hold buffers (20.89%), a short core (59.86%
  utilization), a wide channel (45.66 um), a slice fed over one supply pin
  (VDD 1.4042%, over 0.75%), slices at ten times their current (VDD 2.1387% to
  2.3740% at the slice pins, over 1.25%), a top with two VDD taps on the north
  edge, and scaled-up currents (VDD Metal1 at 113.73% of its DC limit).

Not run here
------------

- The whole sign-off of r20, and with it sign-off's own ``ir``, ``drc``,
  ``lvs`` and ``antenna`` checks.
- ``make check-antenna``, ``make coverage``, ``make bench-4state``, the
  hand-off check and density fill.
- Timing at the typical corner, and timing with coupling.
- Gate-level simulation of functional traffic. The gate-level bench covers
  shift, capture, BIST and reset.
- No fault coverage figure exists, since no pattern generation has been run.
