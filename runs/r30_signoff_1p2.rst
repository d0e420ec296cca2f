r30: sign-off of release 1.2
============================

Both levels of the r29 layout were signed off whole with ``signoff run
--record -j 8``, the slice first, and the own checks ran on the same build.
The slice gave SIGNOFF PASS with 29 checks passed at the first try. The top's
first run failed one check::

    FAIL  crossings    15 of 18 items passed
            fail unlisted/func: 600 crossings with no [[crossing]] entry:
            u_counters.g_snapshot[3].counts[9] (clk) to u_apb_regs.prdata[9] (pclk) ...

The snapshot registers that the APB side reads under the handshake had been
listed as ``u_counters.snapshot_counts`` and ``snapshot_status``. Behind
their gates they are now registers of ``g_snapshot[c]``, and the entry
matched nothing. The entry names them so (commit ``b51fe26``), the crossing
check alone then passed, and the whole top run gave SIGNOFF PASS with 30
checks passed. ``runs/signoff.csv`` holds both levels' figures from these
runs.

The own checks passed on the same build. One failed at first: the
gate-level SRAM case, which frees the slice's SRAM enables of ``test_mode``
in a copy of the netlist, looked four gates deep in front of each enable pin,
and synthesis of 1.2 merges ``test_mode`` five cells before the pin. The case
now looks eight deep, and its run names all 32 enable pins again.

Power, before and after
-----------------------

Sign-off's power at the workload, with the same mode, workload run, corner
(typical) and settings as in 1.1 (r28), split by ``make power-split``:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - class (mW)
     - slice 1.1
     - slice 1.2
     - top own 1.1
     - top own 1.2
   * - register clock pins
     - 12.40
     - 5.65
     - 7.32
     - 1.61
   * - register data
     - 3.76
     - 3.05
     - 0.01
     - 0.00
   * - clock tree
     - 4.01
     - 2.30
     - 2.37
     - 1.13
   * - logic
     - 2.82
     - 2.66
     - 0.77
     - 0.93
   * - macros
     - 9.58
     - 9.57
     - --
     - --
   * - total
     - 32.57
     - 23.23
     - 10.47
     - 3.67

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit (mW)
     - 1.1
     - 1.2
     - change
   * - slice ``u_corr``
     - 11.91
     - 7.68
     - -4.23
   * - slice ``u_ingress_main`` + ``u_ingress_div``
     - 3.90
     - 1.58
     - -2.32
   * - slice's own tree and buffers
     - 4.52
     - 2.68
     - -1.84
   * - slice ``u_bist_collar``
     - 0.58
     - 0.10
     - -0.48
   * - slice ``u_regs``
     - 0.70
     - 0.25
     - -0.45
   * - slice ``u_egress``, ``u_align``, ``u_select``
     - 1.37
     - 1.35
     - -0.02
   * - slice SRAMs
     - 9.58
     - 9.57
     - -0.01
   * - top ``u_counters``
     - 5.58
     - 0.09
     - -5.49
   * - top's own tree and buffers
     - 3.63
     - 2.51
     - -1.12
   * - top ``u_mbist``
     - 0.21
     - 0.02
     - -0.19

The goals, as ``[[goal]]`` entries of each level's configuration:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - ``power_mw``
     - goal
     - 1.1
   * - ``hsw_slice``
     - 23.23
     - at most 27.7
     - 32.57 (-28.7%)
   * - ``hsw_top``
     - 96.59
     - at most 119.6
     - 140.75 (-31.4%)

The main delay line is now the largest group, 4.45 mW in 544 registers that
load on every shift. Shift power, from the gate-level shift dump, is 32.18 mW
for the block (1.1: 31.93 mW) and 6.88 to 6.97 mW per slice (6.82 to 6.88),
since every gate is open in shift and adds its own power.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - slice
     - top
     - block flat (own)
   * - setup at slow, func
     - +0.580 ns
     - +1.734 ns
     - +0.457 ns
   * - setup at slow, shift
     - +20.602 ns
     - +4.541 ns
     - +5.200 ns
   * - hold at fast, worst mode
     - +0.082 ns
     - +0.058 ns (shift)
     - +0.056 ns
   * - clock gating checks, setup / hold
     - +1.186 / +0.233 ns
     - +5.191 / +0.374 ns
     -
   * - insertion and skew at slow / fast
     -
     -
     - 2.100 / 0.224 ns, 0.899 / 0.091 ns

Ten worst setup endpoints in func at slow, sign-off's parasitics:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - slack (ns)
     - slice endpoint
     - from
   * - 0.580
     - ``u_sram_div.u_ram/B_BIST_MEN``
     - ``bist_en``
   * - 0.586
     - ``u_sram_main.u_ram/B_BIST_MEN``
     - ``bist_en``
   * - 0.707
     - ``u_align.above[1]``
     - ``u_ingress_main.head_index[1]``
   * - 0.723
     - ``u_sram_div.u_ram/A_BIST_MEN``
     - ``bist_en``
   * - 0.729
     - ``u_sram_main.u_ram/A_BIST_MEN``
     - ``bist_en``
   * - 1.054
     - ``u_select.in_codeword``
     - ``u_ingress_div.head_index[0]``
   * - 1.186
     - ``u_bist_collar.u_gate_command.u_gate/GATE``
     - ``bist_hold``
   * - 1.284
     - ``u_egress.capture_div[9]``
     - ``u_sram_div.u_ram/B_DOUT[9]``
   * - 1.286
     - ``u_bist_collar.div_b_capture[4]``
     - ``u_sram_div.u_ram/B_DOUT[4]``
   * - 1.288
     - ``u_bist_collar.main_b_capture[11]``
     - ``u_sram_main.u_ram/B_DOUT[11]``

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - slack (ns)
     - top endpoint
     - from
   * - 1.734
     - ``u_slice3/dm_data[21]``
     - ``dm_data[117]``
   * - 1.752
     - ``u_slice3/dm_data[26]``
     - ``dm_data[122]``
   * - 1.764
     - ``u_slice0/dm_cw_mse[30]``
     - ``dm_cw_mse[30]``
   * - 1.777
     - ``u_slice0/dm_data[22]``
     - ``dm_data[22]``
   * - 1.778
     - ``u_slice0/dm_cw_mse[19]``
     - ``dm_cw_mse[19]``
   * - 1.780
     - ``u_slice1/dm_data[23]``
     - ``dm_data[55]``
   * - 1.795
     - ``u_slice0/dm_cw_mse[13]``
     - ``dm_cw_mse[13]``
   * - 1.797
     - ``u_slice3/dm_data[6]``
     - ``dm_data[102]``
   * - 1.820
     - ``u_slice0/dm_cw_mse[26]``
     - ``dm_cw_mse[26]``
   * - 1.827
     - ``u_slice3/dm_data[29]``
     - ``dm_data[125]``

The slice's worst paths are those of 1.1 (the BIST enables through the SRAM
wrapper's gate), and the first gate among them is the collar's command gate,
whose enable comes straight from the ``bist_hold`` port. The top's are the
demodulator inputs into the slices, timed against the slices' views.

Other figures
-------------

Sign-off at the workload: static drop 0.039% in the slice (1.1: 0.066%) and
0.322% at the top (0.402%). The own checks: hold buffers 0.85% of the slice's
cell area and 5.93% of the top's (0.67% and 3.40% in 1.1), routed slice
utilization 53.44%, channels 30.66 um, shift separation 9.475 ns at slow, the
whole path's drop at 1.25 times shift load 0.1433% (0.1473%), current
density 42.53% at functional load and 12.62% in shift (56.30% and 12.19%),
nets across the slice boundary at most 57.3% of a limit, antennas across the
boundary at most 177.49 of 200. The 61 chains (12,492 flops, at most 209 in
a chain) shift through at gate level with zero delay and with SDF at slow and
fast; gate-level BIST and reset pass; at-speed capture with SDF gives the
zero-delay unload. No SRAM enable rises while ``test_mode`` is 1.

Bench, coverage and mutants
---------------------------

The locked bench passes on both levels, and ``make bench-4state`` runs all
twelve runs in the four-state simulator on the same RTL, every one passing.
Coverage: 99.83% of lines and 99.45%
of branches on the slice, 99.89% and 99.73% on the top. Mutants: the slice
29 of 30 and 20 of 20 in control, the top 28 of 30 and 20 of 20. The
survivors:

- Slice: ``u_bist_collar.bist_fail[0]`` stuck at 0. The locked bench injects
  no memory fault, so no BIST run of it can fail. The own retest
  (``make check-gating-bist-retest``) catches it: with that register stuck
  in every slice, its first run reports ``slice 2 u_sram_main reported
  passed, expected failed``.
- Top: the ingress's frame-start overwrite compare
  (``frame_distance == DESC_DEPTH``) stuck at 0, and the egress's
  ``read_seen[1]`` stuck at 1. Both are of the kinds that survived in r20
  (frame-start slot reuse, the unread-buffer mask), for the reasons that the
  r20 record gives: no legal stimulus through the ports reaches them within
  the bench's time.

The clock tree's gates, with the registers each one clocks and the clock's
arrival at the gate and at its registers, are in r29's table; ``make
clock-gates`` gave the same figures on this build. The routed top is
``runs/r30_routed.png`` and the routed slice ``runs/r30_slice_routed.png``
(``make routed-picture``, shrunk).

.. image:: r30_slice_routed.png
   :width: 600

Not run here: ``signoff run --release`` and the hand-off, which follow the
clean build of r31.
