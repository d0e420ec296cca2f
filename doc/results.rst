Starogard-HSW results
=====================

This document gives the measured results of the routed block of release
1.5 in functional and shift mode, for chip integration and for the record.
Release 1.5 mends seven faults of 1.4 at the ports, with both levels laid
out anew from ``rtl/`` at 130 MHz (7.692 ns) inside 1.4's outline, pins and
abstract. Its figures come from run r52, ``make signoff`` from a clean
checkout, which signed off both levels whole and ran the own checks on one
build (``runs/r51_clean_signoff_1p5.rst``). The sections after it keep the
figures of release 1.4 (runs r46 and r47), 1.3 (run r42), 1.2.1 (run r36),
1.2 (runs r29 to r31) and 1.1 (runs r23, r24 and r26) for comparison.

Release 1.5
-----------

.. list-table:: Worst slack of each level, sign-off, r52 (setup / hold in ns)
   :header-rows: 1
   :widths: 16 14 70

   * - level
     - mode
     - slow / typical / fast
   * - slice
     - func
     - +0.257 / +0.273, +1.604 / +0.153, +2.383 / +0.078
   * - slice
     - shift
     - +20.480 / +0.273, +21.672 / +0.153, +22.363 / +0.078
   * - slice
     - capture
     - +0.340 / +0.273, +1.953 / +0.153, +2.507 / +0.078
   * - top
     - func
     - +1.073 / +0.223, +2.036 / +0.123, +2.560 / +0.065
   * - top
     - shift
     - +4.267 / +0.210, +5.533 / +0.095, +6.228 / +0.015
   * - top
     - capture
     - +1.073 / +0.223, +2.036 / +0.123, +2.560 / +0.065

The slice's worst setup path is ``bist_en`` into the macros' BIST enables,
and the top's worst hold is a scan input into slice 2 in shift at fast
(+0.015 ns over the 50 ps margin). The block timed flat (``make check-sta``
on r52's build): setup +0.324 ns and hold +0.216 ns at slow in func and
capture, +4.324 ns setup in shift, hold +0.062 ns at fast in every mode.
Insertion is 1.726 to 2.327 ns at slow (skew 0.601 ns) and 0.737 to
1.004 ns at fast (0.268 ns) over 12,345 clock pins. The shift groups' edges
are at least 9.315 ns apart at slow. The top takes at most 2.964 ns of the
slices' south-edge inputs (budget 3.65 ns) and 2.478 ns of their outputs
(budget 2.75 ns).

.. list-table:: Physical figures of release 1.5, r52
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - slice
     - top
   * - power at the workload at 130 MHz (sign-off, typical corner)
     - 25.42 mW (goal at most 27.7)
     - 105.46 mW for the block (goal at most 119.6)
   * - cells at synthesis, cell area (sign-off)
     - 14,419, 302,580 um2 (1.4: 14,188, 300,185 um2)
     - 6,083, 178,513 um2
   * - hold and delay cells by function
     - 259 cells, 0.94%
     - 875 cells, 5.62%
   * - static drop at the workload (sign-off)
     - 0.050%
     - 0.330%
   * - utilization, routed
     - 53.90% (limit 54%)
     -
   * - whole path's drop at 1.25 times shift load (own)
     - 0.1452% on the worst path
     -
   * - current density, functional / shift (own)
     - 46.35% / 12.72% of the DC limit, both in the top's grid
     -
   * - nets across the slice boundary, worst share of a limit
     -
     - 58.9% (capacitance, ``u_slice2/cfg_wdata[6]``)
   * - antennas across the slice boundary, worst ratio
     -
     - 179.78 of 200

The slice's cells grew with the mends by about 230 at synthesis, and three
flow changes took 2,031 um2 off the routed slice so that it stays within
the utilization limit (``runs/r51_clean_signoff_1p5.rst``). Not run for 1.5:
as before, crosstalk on the clock controller's mux select, test pattern
generation, density fill in the delivered GDS and flat timing at the typical
corner.

The bench after 1.5 (r54) adds the phase ``restart_overflow`` to run
``stops``: diversity overflows 128 to 219 times while each slice waits for a
restart, and the peaks of three windows over its buffer after the restart
match the model's. With it, sign-off's draw on the top catches 29 of 30
mutants (the ingress's frame-overwrite compare in ``u_slice2`` survives), and
``make signoff`` from a clean checkout of ``1e613e1`` gave every figure
above again.

Release 1.4
-----------

.. list-table:: Worst slack of each level, sign-off, r47 (setup / hold in ns)
   :header-rows: 1
   :widths: 16 14 70

   * - level
     - mode
     - slow / typical / fast
   * - slice
     - func
     - +0.314 / +0.251, +1.700 / +0.144, +2.453 / +0.072
   * - slice
     - shift
     - +20.472 / +0.251, +21.627 / +0.144, +22.302 / +0.072
   * - slice
     - capture
     - +0.314 / +0.251, +1.908 / +0.144, +2.523 / +0.072
   * - top
     - func
     - +1.248 / +0.213, +2.149 / +0.118, +2.641 / +0.061
   * - top
     - shift
     - +4.369 / +0.213, +5.581 / +0.113, +6.241 / +0.040
   * - top
     - capture
     - +1.248 / +0.213, +2.149 / +0.118, +2.641 / +0.061

The block timed flat (``make check-sta`` on the 1.4 build): setup +0.310 ns
and hold +0.202 ns at slow in func and capture, +4.418 ns setup in shift,
hold +0.055 ns at fast in every mode. Insertion is 1.609 to 2.227 ns at slow
(skew 0.618 ns) and 0.692 to 0.952 ns at fast (0.261 ns) over 12,265 clock
pins. The latest pin is one of the new flops (``u_align.running_before[0]``)
behind the leaf buffer that the ECO added, so the skew grew by 0.061 ns over
1.3's and stays under the 0.7 ns limit. The shift groups' edges are at least
9.337 ns apart at slow. The top takes at most 3.251 ns of the slices'
south-edge inputs (budget 3.65 ns) and 2.397 ns of their outputs (budget
2.75 ns).

.. list-table:: Physical figures of release 1.4, r47
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - slice
     - top
   * - power at the workload at 130 MHz (sign-off, typical corner)
     - 25.36 mW (goal at most 27.7)
     - 105.16 mW for the block (goal at most 119.6)
   * - cell area (sign-off)
     - 300,185 um2 (1.3: 298,688)
     - 176,628 um2
   * - cells added and removed by the ECO
     - 81 and 2
     - none
   * - hold and delay cells by function
     - 249 cells, 0.97%
     - 832 cells, 5.11%
   * - static drop at the workload (sign-off)
     - 0.037%
     - 0.325%
   * - utilization, routed
     - 53.63%
     -
   * - whole path's drop at 1.25 times shift load (own)
     - 0.1442% on the worst path
     -
   * - current density, functional / shift (own)
     - 46.26% / 12.83% of the DC limit, both in the top's grid
     -
   * - nets across the slice boundary, worst share of a limit
     -
     - 62.4% (capacitance, ``u_slice2/cfg_wdata[12]``)
   * - antennas across the slice boundary, worst ratio
     -
     - 178.49 of 200

The workload's power is lower than 1.3's because the bench's stimulus is now
timed in core cycles, which moved the workload's steady window; the ECO adds
1,497 um2 to each slice. Not run for 1.4: as in 1.3, crosstalk on the clock
controller's mux select, test pattern generation, density fill in the
delivered GDS and flat timing at the typical corner.

Release 1.3
-----------

.. list-table:: Worst slack of each level, sign-off, r42 (setup / hold in ns)
   :header-rows: 1
   :widths: 16 14 70

   * - level
     - mode
     - slow / typical / fast
   * - slice
     - func
     - +0.317 / +0.250, +1.703 / +0.145, +2.455 / +0.075
   * - slice
     - shift
     - +20.481 / +0.250, +21.632 / +0.145, +22.305 / +0.075
   * - slice
     - capture
     - +0.317 / +0.250, +1.913 / +0.145, +2.524 / +0.075
   * - top
     - func
     - +1.248 / +0.213, +2.149 / +0.118, +2.640 / +0.061
   * - top
     - shift
     - +4.369 / +0.213, +5.582 / +0.113, +6.241 / +0.041
   * - top
     - capture
     - +1.248 / +0.213, +2.149 / +0.118, +2.640 / +0.061

The block timed flat (``make check-sta``): setup +0.313 ns and hold +0.202 ns
at slow in func and capture, +4.418 ns setup in shift, hold +0.055 ns at fast
in every mode. Insertion is 1.609 to 2.165 ns at slow (skew 0.557 ns) and
0.691 to 0.935 ns at fast (0.244 ns) over 12,205 clock pins, and the shift
groups' edges are at least 9.337 ns apart at slow. The top takes at most
3.254 ns of the slices' south-edge inputs (budget 3.65 ns) and 2.394 ns of
their outputs (budget 2.75 ns).

.. list-table:: Physical figures of release 1.3, r42
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - slice
     - top
   * - power at the workload at 130 MHz (sign-off, typical corner)
     - 26.44 mW (goal at most 27.7)
     - 109.51 mW for the block (goal at most 119.6)
   * - leakage (sign-off's instance table, typical corner)
     - 3.99 uW
     - 2.20 uW in the top's own cells
   * - cell area (sign-off)
     - 298,688 um2
     - 176,628 um2
   * - hold and delay cells by function
     - 249 cells, 0.98%
     - 832 cells, 5.11%
   * - static drop at the workload (sign-off)
     - 0.039%
     - 0.338%
   * - whole path's drop at 1.25 times shift load (own)
     - 0.1420% on the worst path
     -
   * - current density, functional / shift (own)
     - 48.06% / 12.77% of the DC limit, both in the top's grid
     -
   * - shift power (own, gate-level shift dump)
     - 6.95 to 7.01 mW
     - 32.35 mW for the block
   * - utilization, routed
     - 53.47%
     -
   * - nets across the slice boundary, worst share of a limit
     -
     - 62.4% (capacitance, ``u_slice2/cfg_wdata[12]``)
   * - antennas across the slice boundary, worst ratio
     -
     - 178.49 of 200

Not run for 1.3: as in 1.2.1, crosstalk on the clock controller's mux
select, test pattern generation, density fill in the delivered GDS and flat
timing at the typical corner.

Release 1.2.1
-------------

.. list-table:: Worst slack of each level, sign-off, r36 (setup / hold in ns)
   :header-rows: 1
   :widths: 16 14 70

   * - level
     - mode
     - slow / typical / fast
   * - slice
     - func
     - +0.612 / +0.249, +1.923 / +0.124, +2.692 / +0.047
   * - slice
     - shift
     - +20.518 / +0.249, +21.685 / +0.124, +22.369 / +0.047
   * - slice
     - capture
     - +0.755 / +0.249, +2.269 / +0.124, +2.953 / +0.047
   * - top
     - func
     - +2.123 / +0.207, +3.080 / +0.113, +3.608 / +0.059
   * - top
     - shift
     - +4.472 / +0.207, +6.051 / +0.111, +6.934 / +0.036
   * - top
     - capture
     - +2.123 / +0.207, +3.080 / +0.113, +3.608 / +0.059

The block timed flat with the clock tree (own check, ``make check-sta``):
setup +0.515 ns and hold +0.202 ns at slow in func and capture, +4.647 ns
setup in shift; hold +0.055 ns at fast in every mode. Clock insertion is
1.573 to 2.170 ns at slow (skew 0.597 ns) and 0.681 to 0.921 ns at fast
(0.240 ns) over 12,205 clock pins; the earliest are the slices' demodulator
input registers on their early branch. The five shift groups' edges are at
least 9.197 ns apart at slow.

.. list-table:: Hold and delay cells by function, ``make check-hold-buffers``
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - 1.2 (r34)
     - 1.2.1 (r36)
   * - slice
     - 277 cells, 2,892.2 um2, 0.97%
     - 251 cells, 2,835.9 um2, 0.95%
   * - top
     - 1,273 cells, 15,623.8 um2, 8.64%
     - 826 cells, 9,197.2 um2, 5.23%

Of the top's 826, 824 are hold repair's (inserted, or buffers of other steps
that it turned into delay cells) and two are delay cells of other repairs.
613 stand on the paths into the slices' demodulator inputs, 127 on the
framer outputs and 71 on the scan inputs (``runs/r35_hold_cells_fix.rst``).

.. list-table:: Physical figures of release 1.2.1, r36
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - slice
     - top
   * - power at the workload (sign-off, typical corner)
     - 23.39 mW (goal at most 27.7)
     - 96.97 mW for the block (goal at most 119.6)
   * - static drop at the workload (sign-off)
     - 0.039%
     - 0.306%
   * - whole path's drop at 1.25 times shift load (own)
     - 0.1445% on the worst path
     -
   * - current density, functional / shift (own)
     - 42.78% / 12.44% of the DC limit, both in the top's grid
     -
   * - shift power (own, gate-level shift dump)
     - 6.91 to 7.00 mW
     - 32.22 mW for the block
   * - utilization, routed
     - 53.53%
     -
   * - channels between placed slice edges
     -
     - 30.66 um
   * - nets across the slice boundary, worst share of a limit
     -
     - 64.1% (capacitance, ``u_slice1/scan_in[4]``)
   * - antennas across the slice boundary, worst ratio
     -
     - 179.14 of 200

Gate-level runs on the final netlists, the bench, coverage and mutants gave
the results of 1.2 again (r36). Each new own check was seen failing on its
bad input: the hold-buffer count on a slice whose recorded hold cells carry
other names, and on one whose other buffers are swapped for delay cells
under plain names (10.54%); on release 1.2's top it reports 8.64% and fails
(r34).

Not run for 1.2.1: the gating hold checks of the slice, which are not among
the paths of sign-off's hold reports; crosstalk on the clock controller's
mux select, which now runs up the die; and, as in 1.2, test pattern
generation, density fill in the delivered GDS and flat timing at the typical
corner.

Surviving mutants of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's draw on the top leaves two mutants alive (28 of 30). ``make
check-survivors`` gives each an own bench, and each bench fails on its mutant
(run r40).

The ingress's frame-start overwrite compare stuck at 0 cannot show at the
ports. The compare fires on the push that takes the slot of the latest frame
start's descriptor, at the 9th codeword start of the frame. After a reset, a
clear or a stop the ingress accepts nothing before a frame start, so the words
that it accepts after one are that frame's words in order, and under the input
rules eight whole codewords of at least 64 words come before that push. The
accept at frame offset 511 has already cleared ``frame_known`` and
``frame_current``, and only the next frame start sets them again, so
``frame_seen`` and ``frame_valid`` are the same with the compare or without
it. The bench drives the unit alone and shows the mutant only with codewords
of 16 words, which the rules exclude. Under the rules the 9th codeword start
came 115 times, the earliest at offset 512, each time with the frame start
already forgotten.

The egress's ``read_seen[1]`` stuck at 1 does show at the ports within the
rules, which corrects the r20 record. A diversity buffer not read since the
last clear then gives the correlator the word that the macro last read before
the clear, where the RTL gives zeros. The measurement of a frame in which
diversity was lost is applied at the next frame start, and if diversity runs
again by then, that measurement can lock it. In the bench every word agrees
with the stale word in 14 bits: the mutant locks diversity at a measured lag
of -17, skips the coarse step and sends main's failing codeword, where the RTL
aligns diversity and sends diversity's copy. Sign-off's bench checks no peak
of such a window, since its model takes the window as not clean, and its
headers, eight alignment words and two count words ahead of hashed words, come
nowhere near ``PEAK_MIN`` against a fixed word.

With every word inverted (``SURVIVORS_EGRESS_ARGS=+inverted``) each word
agrees with 0 in 14 bits, and the RTL itself locks diversity on the window of
its loss and sends main's failing codeword (r40). The release notes list this
as open.

Release 1.2
-----------

.. list-table:: Worst slack of each level, sign-off, r30 (setup / hold in ns)
   :header-rows: 1
   :widths: 16 14 70

   * - level
     - mode
     - slow / typical / fast
   * - slice
     - func
     - +0.580 / +0.285, +1.910 / +0.154, +2.689 / +0.082
   * - slice
     - shift
     - +20.602 / +0.285, +21.738 / +0.154, +22.402 / +0.082
   * - slice
     - capture
     - +0.707 / +0.285, +2.322 / +0.154, +2.987 / +0.082
   * - top
     - func
     - +1.734 / +0.219, +2.827 / +0.121, +3.430 / +0.062
   * - top
     - shift
     - +4.541 / +0.219, +6.110 / +0.121, +7.002 / +0.058
   * - top
     - capture
     - +1.734 / +0.219, +2.827 / +0.121, +3.430 / +0.062

The block timed flat with the clock tree (own check, ``make check-sta``):
setup +0.457 ns and hold +0.206 ns at slow in func and capture, +5.200 ns
setup in shift; hold +0.056 ns at fast in every mode. Clock insertion is
1.876 to 2.100 ns at slow (skew 0.224 ns) and 0.808 to 0.899 ns at fast
(0.091 ns) over 12,205 clock pins. The five shift groups' edges are at least
9.475 ns apart at slow and 9.765 ns at fast.

The clock gating checks are timed in every mode and corner with the other
checks. The worst are setup +1.186 ns at slow on the collar's command gate,
whose enable comes straight from the ``bist_hold`` port, and hold +0.233 ns
at fast on the correlator's last tap-sum gate; the top's are +5.191 ns and
+0.374 ns (counter gates).

.. list-table:: Power at the workload, sign-off, typical corner (mW)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - class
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

The block draws 96.59 mW (1.1: 140.75 mW), against the goal of at most
119.6 mW, and each slice 23.23 mW against at most 27.7 mW. In shift the block
draws 32.18 mW (31.93 mW in 1.1), since every gate is open there.

.. list-table:: Physical figures of release 1.2, r30
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - slice
     - top
   * - static drop at the workload (sign-off)
     - 0.039%
     - 0.322%
   * - whole path's drop at 1.25 times shift load (own)
     - 0.1433% on the worst path
     -
   * - current density, functional / shift (own)
     - 42.53% / 12.62% of the DC limit, both in the top's grid
     -
   * - hold buffers (own, counted by name)
     - 0.85% of cell area; 0.97% by function (r34)
     - 5.93%; 8.64% by function, over the limit of 8% (r34)
   * - utilization, floorplan / routed
     - 50.97% / 53.44%
     -
   * - channels between placed slice edges
     -
     - 30.66 um
   * - nets across the slice boundary, worst share of a limit
     -
     - 57.3% (capacitance, ``u_slice3/cfg_sel``)
   * - antennas across the slice boundary, worst ratio
     -
     - 177.49 of 200

Gate-level runs on the final netlists: the 61 chains shift through in zero
delay and with SDF at slow and fast, capture and reset pass, BIST finishes
within 10,384 ``clk`` cycles with ``STATUS`` ``00000201`` and no failure, and
the at-speed capture with SDF at slow and fast gives 0 of 12,810 unload bits
different from the zero-delay unload (256 unknown in both). No SRAM enable
pin rises while ``test_mode`` is 1, and on a copy with the enables freed of
``test_mode`` all 32 do.

Bench: all twelve runs pass on both levels, in sign-off's simulator and in
the four-state one. Coverage: 99.89% of lines and 99.73% of branches at the
top. Mutants: top 28 of 30 and 20 of 20, slice 29 of 30 and 20 of 20; the
survivors and their reasons are in the r30 record. The own checks of the
gates: ``make check-gating-lockstep`` passes all twelve runs with no
mismatch against release 1.1's units, and ``make check-gating-bist-retest``
passes (r29, again in r30).

Each new own check was seen failing on its bad input in r30:
``check-abstract`` on a slice with one pin moved by a track,
``check-gating-lockstep`` on RTL whose active configuration loads a cycle
late (28 problems in four runs, while the sign-off bench passes all twelve
on it), ``check-gating-bist-retest`` on a collar whose command gate opens on
the registered hold alone, ``load-duty`` on its workload log with one group
cut out, and ``power-split`` on a power table with one short row.

Not run for 1.2: test pattern generation, so there is no fault coverage;
density fill in the delivered GDS; flat timing at the typical corner; an
at-speed capture set beyond one random pattern; the register file on
``pclk`` and the configuration transfer take no gate (r28 gives why).

Release 1.1
-----------

Release 1.1 is an ECO on the routed layout of release 1.0. It adds ten cells
to each slice so that every SRAM enable is held low while ``test_mode`` is 1
(specification, section SRAMs in scan test), and keeps the top's netlist and
parasitics of 1.0 byte for byte.

The figures of 1.1 come from two runs on the working build of the ECO. Run
r23 rebuilt 1.0, made the ECO and timed the slice before and after it on the
flow's parasitics. Run r24 signed off both levels of 1.1 whole (SIGNOFF PASS
on ``hsw_slice_eco`` and ``hsw_top_eco``) and ran the project's own checks
(the own-checks target of release 1.1, reports in ``build/eco/checks``).
Where a comparison helps, the figure of release 1.0 is given beside it, from
run r20 (commit ``f55c295``). The records are ``runs/r23_eco.rst``,
``runs/r24_eco_signoff.rst`` and ``runs/r20_closure_signoff.rst``. Run r26
made all of it again from a clean checkout of commit ``74cba32``; every
figure that its record compares came out the same, ``runs/signoff.csv`` among
them (``runs/r26_clean_signoff.rst``). The subsections below are those of
release 1.1.

Each level was extracted with the kit flow's rules, and the same parasitics
serve the slow and the fast corner, so the two corners differ in their
libraries only. Slow is 1.08 V and 125 C, fast is 1.32 V and -40 C (the
SRAM's fast library is at -55 C).

Timing, release 1.1
-------------------

Per level
~~~~~~~~~

Sign-off times each level alone in each mode at all three corners, on its
own extraction. The top reads the slices as their timing views. Slacks are
setup / hold in ns.

.. list-table:: Worst slack of each level, sign-off, r24 (1.1) and r20 (1.0)
   :header-rows: 1
   :widths: 10 14 10 22 22 22

   * - level
     - mode
     - release
     - slow
     - typical
     - fast
   * - slice
     - func
     - 1.0
     - +0.585 / +0.283
     - +1.902 / +0.156
     - +2.671 / +0.079
   * - slice
     - func
     - 1.1
     - +0.407 / +0.283
     - +1.806 / +0.156
     - +2.612 / +0.079
   * - slice
     - shift
     - 1.0
     - +20.001 / +0.283
     - +21.318 / +0.156
     - +22.087 / +0.079
   * - slice
     - shift
     - 1.1
     - +20.980 / +0.283
     - +21.957 / +0.156
     - +22.527 / +0.079
   * - slice
     - capture
     - 1.0
     - +0.585 / +0.283
     - +1.902 / +0.156
     - +2.671 / +0.079
   * - slice
     - capture
     - 1.1
     - +0.665 / +0.283
     - +2.541 / +0.156
     - +3.111 / +0.079
   * - top
     - func, capture
     - 1.0 and 1.1
     - +2.140 / +0.209
     - +3.082 / +0.115
     - +3.594 / +0.058
   * - top
     - shift
     - 1.0 and 1.1
     - +4.897 / +0.209
     - +6.284 / +0.115
     - +7.067 / +0.044

Sign-off names these worst endpoints on 1.1. Register names drop the
synthesis suffix (``$_DFF_PP0_`` and the like).

.. list-table:: Worst endpoints of 1.1, sign-off, r24
   :header-rows: 1
   :widths: 8 12 40 40

   * - level
     - mode
     - setup
     - hold
   * - slice
     - func
     - ``bist_en`` to ``u_sram_div.u_ram/B_BIST_MEN``, every corner
     - ``bist_addr[7]`` to ``u_bist_collar.macro_addr[7]`` (slow, typical), ``dm_cw_mse[16]`` to ``u_ingress_div.port_mse[0]`` (fast)
   * - slice
     - shift
     - ``bist_we`` to ``u_bist_collar.a_men_q``, every corner
     - as in func
   * - slice
     - capture
     - ``u_ingress_main.head_index[0]`` to ``u_align.above[1]`` (slow), ``bist_we`` to ``u_bist_collar.a_men_q`` (typical, fast)
     - as in func
   * - top
     - func, capture
     - ``dm_cw_mse[99]`` to ``u_slice3/dm_cw_mse[3]`` (slow, typical), ``dm_valid[4]`` to ``u_slice2/dm_valid[0]`` (fast)
     - ``u_tap.u_status_sync.stage2[0]``, every corner
   * - top
     - shift
     - ``u_slice3/st_lag[4]`` to ``slice_status[75]``, every corner
     - ``u_tap.u_status_sync.stage2[0]`` (slow, typical), ``dm_data[119]`` to ``u_slice3/dm_data[23]`` (fast)

In func the new gate stands between the BIST enable's delay cell and the macro
pin, so the paths from ``bist_en`` to the BIST enables lose 0.15 to 0.18 ns at
slow. They were already the slice's worst in 1.0 (+0.59 ns at ``B_BIST_MEN``
of both macros) and now read +0.407 ns at ``u_sram_div.u_ram`` and +0.441 ns
at ``u_sram_main.u_ram``. In shift and capture ``test_mode`` is 1, the gates'
outputs are constant and those paths drop out, so the slice gains there.
Capture at slow is now limited by the fill compare after the read-pointer
update. Hold does not move at any corner.

The top's figures equal 1.0's to the picosecond. The slice's timing views
change only at ``test_mode`` and ``bist_en`` (up to +0.433 ns of hold and
+0.207 ns of setup at slow, which the top's paths to those pins absorb) and
by at most 1.1 ps elsewhere (r24).

On the flow's own parasitics and the kit's Liberty (``make eco-timing
LEVEL=hsw_slice``, r23), the slice's setup in func at slow went from +0.408
to +0.402 ns, and its hold at fast stayed at +0.056 ns. The r23 record has
every mode and corner and the ten worst endpoints. The two sets of figures
differ because sign-off reads the open flow's copy of the Liberty and its own
extraction.

Flat over the block
~~~~~~~~~~~~~~~~~~~

``make check-sta`` times the whole block with the slices as netlists and
their own parasitics, in each mode at slow and at fast. The typical corner
is not timed flat. Every session passed, with no unconstrained endpoint, no
driver without parasitics and no pulse-width violation.

.. list-table:: Flat timing, ``check-sta``, r24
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

Every figure equals r20's. Removal is worst at ``u_tap.state[0]/RESET_B`` in
every mode. Output hold is +0.393 ns at slow and +0.132 ns at fast, at
``tdo``. In the block ``bist_en`` comes from a real register of the top, not
from the slice's full south-edge budget of 4.35 ns, so the slice's new worst
path does not show here.

In shift and capture, 720 SRAM pins of the block (address, data, write and
read enables) have no active check, because the macros' checks on them hold
only while an enable is high and case analysis now holds every enable low. The
check lists such a pin apart, as held off by case analysis, only when every
check on it is switched off by constants on the same macro's own pins, an
enable among them. Any other pin without a check still counts as unconstrained
and fails the session. The check was changed for this in r24, after its first
run on 1.1 failed in shift and capture with these 720 pins as unconstrained
endpoints. Sign-off's own ``constrained`` check passed these pins in both
modes.

The same sessions check the clock tree, the shift edges and the slice pins.

.. list-table:: Clock tree, shift separation and slice boundary, ``check-sta``, r24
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

These too are the figures of r20.

Hold buffers
~~~~~~~~~~~~

From ``check-hold-buffers`` in ``make check-physical``. The ECO added no hold
buffer.

.. list-table:: Hold buffers, r24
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

The check of 1.0 and 1.1 counted the cells that hold repair names ``hold*``
only. It did not count the top's 296 port-column delay cells
(``sg13g2_dlygate4sd3_1``, 4,833.6 um2), which stand on the demodulator
inputs for hold into the slices, nor the ECO's two ``eco_test_mode_*`` delay
cells per slice, although both are there for hold. Counted by function, as
the check has done since release 1.2.1, the top of 1.1 comes to about 5.9%
(worked out from the cells' area, not measured); the same count measured on
1.2 gave 8.64%, over the limit (r34). The flow's constraints time ``test_mode`` at the core
clock, and there the delay cells keep the new paths from ``test_mode`` to the
enables +0.062 ns over hold at fast, where a plain buffer left them 0.155 ns
short (r23). With them the slice's share would be 0.68% (two cells of 4.32 x
3.78 um, 32.7 um2 more). That figure is worked out from the cell size, not
measured by the check.

Power and static IR, release 1.1
--------------------------------

Loads
~~~~~

Functional load is sign-off's power of each level at its workload, typical
corner (r24). The slice draws 32.57 mW (32.56 mW in r20) and the top's own
logic 10.465 mW, as in r20. Sign-off notes that the activity comes from a run
without cell delays, so glitch power is left out.

Shift load comes from ``make gate-activity``, 200 shift periods of 50 ns
after 220 that loaded all 61 chains, on the routed netlists of 1.1. It covers
every signal net of the top and of each slice.

.. list-table:: Shift power and supply current, ``check-physical``, r24 (1.1) and r20 (1.0)
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 1.0 (r20)
     - 1.1 (r24)
   * - shift power of a slice
     - 7.179 to 7.319 mW
     - 6.817 to 6.883 mW
   * - of it the two SRAMs
     - 0.46 to 0.61 mW
     - 0.085 to 0.092 mW
   * - shift power of the top's logic
     - 4.520 mW
     - 4.520 mW
   * - shift power of the block
     - 33.54 mW
     - 31.93 mW
   * - supply current of a slice, shift
     - 5.983 to 6.099 mA
     - 5.681 to 5.736 mA
   * - supply current of a slice, functional
     - 27.137 mA
     - 27.142 mA

Shift power fell because the SRAMs are no longer accessed in shift. In 1.0 the
32 enable pins followed the shifted data and made 0.28 to 0.67 transitions per
shift cycle, so the macros read and wrote at random. In 1.1 they stay low, and
what is left of the macros' power comes from their clocks. Most of the slice's
fall is in the macros' own power.

How the 2% is shared
~~~~~~~~~~~~~~~~~~~~

The specification allows 2% of static drop on the 1.2 V supply at 1.25 times
the load. The solver's grid is linear, so the drop at 1.25 times the load is
exactly 1.25 times the drop at the load, and the limit at the load itself is
1.6%. The slice takes 0.6% of that (``ir_drop_pct`` in
``signoff/hsw_slice.limits.toml``) and the top 1.0% from the taps to the
slice pins (``signoff/hsw_top.limits.toml``). Release 1.1 signs off against
the same limits. ``check-physical`` reports every drop at 1.25 times the
load, so it compares against 0.75% inside a slice, 1.25% in the top, and
2.0% for the whole path from a tap to a slice's cells, which is the top's
drop at the slice pins plus the slice's own worst drop.

Drops
~~~~~

Each row gives the worst drop at 1.25 times the load on each net. Slice
coordinates are the slice's own, top coordinates the die's, in um. A top
load named ``phys_load_u_sliceK_...`` is a point where slice ``K`` draws its
current from the top's straps.

.. list-table:: Static IR at 1.25 times the load, ``check-physical``, r24 (1.1) and r20 (1.0)
   :header-rows: 1
   :widths: 9 9 7 11 11 9 44

   * - load
     - level
     - net
     - 1.0
     - 1.1
     - limit
     - where, 1.1
   * - func
     - slice
     - VDD
     - 0.0354%
     - 0.0354%
     - 0.75%
     - ``FILLER_55_2323`` at 1125.36, 219.24
   * - func
     - slice
     - VSS
     - 0.0826%
     - 0.0827%
     - 0.75%
     - ``FILLER_85_1711`` at 831.60, 336.42
   * - func
     - top
     - VDD
     - 0.5399%
     - 0.5400%
     - 1.25%
     - pins of ``u_slice2`` (``phys_load_u_slice2_VDD_6410`` at 1205.40, 1629.82)
   * - func
     - top
     - VSS
     - 0.5853%
     - 0.5854%
     - 1.25%
     - pins of ``u_slice1`` (``phys_load_u_slice1_VSS_5041`` at 1175.40, 1329.31)
   * - shift
     - slice
     - VDD
     - 0.0095%
     - 0.0116%
     - 0.75%
     - ``u_slice1``, ``FILLER_0_2072`` at 1005.12, 15.12
   * - shift
     - slice
     - VSS
     - 0.0174%
     - 0.0174%
     - 0.75%
     - ``u_slice0``, ``FILLER_85_1711`` at 831.60, 336.42
   * - shift
     - top
     - VDD
     - 0.1280%
     - 0.1264%
     - 1.25%
     - pins of ``u_slice1`` and ``u_slice2`` (``phys_load_u_slice2_VDD_5961`` at 665.40, 1599.82)
   * - shift
     - top
     - VSS
     - 0.1316%
     - 0.1300%
     - 1.25%
     - pins of ``u_slice1`` (``phys_load_u_slice1_VSS_4612`` at 635.40, 1279.31)

The top's own cells see at most 0.4980% in func (VSS, ``column_fill_11681``)
and 0.1141% in shift (VSS, ``column_fill_11649``), against 0.4979% and
0.1175% in r20.

.. list-table:: Whole drop from a tap to a slice's cells, r24 (1.1) and r20 (1.0)
   :header-rows: 1
   :widths: 12 48 14 14 12

   * - load
     - worst, 1.1
     - 1.0
     - 1.1
     - limit
   * - func
     - VSS, slice 0.0827% plus top 0.5854% at ``u_slice1``
     - 0.6679%
     - 0.6681%
     - 2.0%
   * - shift
     - VSS, ``u_slice1``
     - 0.1489%
     - 0.1473%
     - 2.0%

The shift row is the check's own figure. The func row is the sum of the two
worst drops above, which the check does not print for functional load. It is
an upper bound, since the two worst points need not lie on one path. At
functional load ``check-physical`` only reports the drop, since sign-off's
``ir`` check judges it, and every slice draws the power of the one slice run.
Sign-off's own figure at the workload is 0.066% for the slice and 0.402% for
the top, in 1.0 and 1.1 alike.

In shift the drops from the taps fall with the load. The slice's own VDD
drop rises a little, at the south edge, because the slice's south and scan
outputs now drive 0.55 pF in the constraints that the analysis reads. With
1.0's constraints the 1.1 slice gives 0.0095% (r24).

Current density
~~~~~~~~~~~~~~~

Current density is taken at the load itself against 70% of each layer's DC
limit in the technology LEF. The table gives the worst of VDD and VSS on each
layer, and for the shift slice the worst of the four instances. A figure of
r20 is given in brackets where it differs.

.. list-table:: Current density, share of the DC limit, ``check-physical``, r24 (r20)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - layer
     - func, slice
     - func, top
     - shift, slice
     - shift, top
   * - Metal1
     - 10.56%
     - 40.52% (40.50%)
     - 2.06%
     - 12.53% (12.58%)
   * - Via1 to Via4
     - 11.47%
     - 16.83%
     - 1.77% (1.45%)
     - 4.52% (4.69%)
   * - Metal2 to Metal5
     - 1.50%
     - 4.69%
     - 0.20%
     - 1.13% (1.14%)
   * - TopVia1
     - 4.04%
     - 5.25%
     - 0.58% (0.47%)
     - 1.41% (1.46%)
   * - TopMetal1
     - 0.00%
     - 5.55%
     - 0.00%
     - 1.24%
   * - TopVia2
     - --
     - 56.30% (56.29%)
     - --
     - 12.19% (12.83%)
   * - TopMetal2
     - --
     - 14.37%
     - --
     - 3.46% (3.59%)

The highest share is the TopVia2 array where the north tap's TopMetal2
strap meets the margin's TopMetal1 joins (VSS, 871.48, 2645.15). The top's
Metal1 worst is a VSS rail at 892.15, 64.26, beside the south tap. The slice
is fed over its TopMetal1 supply pins, so its own runs show no current along
TopMetal1. Every layer stays under the limit, and ``check-current-density``
passed. Metal1 inside cell and macro pins is reported but not judged, at most
0.5981 mA/um (VDD, top, func).

The shift slice's worst vias lie at its south edge (y = 15.12 um in
``u_slice1``, VDD), as does its worst VDD drop. We take their rise to have
the same cause, the 0.55 pF output load, but that was not checked
separately.

Gate-level simulation, release 1.1
----------------------------------

All runs use the routed netlists of both levels of 1.1 with the kit's cell
and SRAM models. ``make check-gate`` runs them in zero delay.
``make check-gate-timed`` runs them with SDF written from the routed
parasitics at slow (the latest values) and at fast (the earliest), with every
timing check of the models on, so that a violation makes its flop unknown.
Every run of r24 passed.

Scan chains
~~~~~~~~~~~

The ECO changed no chain, and the slice's stitching report is 1.0's. Every
chain was shifted and its length measured against the report, and all 61
measured lengths equal the report's.

.. list-table:: Shift of all 61 chains, r24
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

SRAM enables in scan test
~~~~~~~~~~~~~~~~~~~~~~~~~

Every gate-level run watches the 32 enable pins of the eight macros while
``test_mode`` is 1. It counts each rise of a pin, and each macro clock edge
at which an enable is high or unknown. On 1.1 both counts are 0 in every run.

.. list-table:: SRAM enables while ``test_mode`` is 1, 1.1, r24
   :header-rows: 1
   :widths: 30 22 26 22

   * - run
     - ``test_mode`` high
     - macro clock edges, every enable low
     - enable rises
   * - shift (zero delay, slow, fast)
     - 15,245 ns
     - 2,408
     - 0
   * - capture (zero delay)
     - 12,925 ns
     - 1,960
     - 0
   * - at-speed capture (zero delay, slow, fast)
     - 21,510 ns
     - 3,368
     - 0
   * - shift dump of ``gate-activity``
     - 21,290 ns
     - 3,368
     - 0

The BIST and reset runs keep ``test_mode`` at 0. The same bench on the 1.0
netlists (``check-gate-sram-idle-case``, r24) fails in its shift run and names
all 32 pins. ``A_MEN`` and ``B_MEN`` rose 21 to 38 times each, the BIST
enables 49 to 59 times, and each macro saw 120 to 141 clock edges with an
enable high or unknown, for example:

::

   GATE FAIL shift: SRAM enable u_slice0.u_sram_main.u_ram.A_MEN rose 31 times while test_mode was 1, first at 7668.700 ns
   GATE FAIL shift: SRAM u_slice0.u_sram_main.u_ram had an enable high or unknown at 123 clock edges while test_mode was 1, first at 518.700 ns

At-speed capture
~~~~~~~~~~~~~~~~

The ``atspeed`` run, new in 1.1, loads every chain with a random pattern,
lets the clock controller give its two capture pulses and unloads every
chain. The zero-delay run writes the unload, and each timed run compares its
own unload with it bit by bit.

.. list-table:: At-speed capture, ``check-gate`` and ``check-gate-timed``, r24
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - zero delay
     - slow
     - fast
   * - ``clk_occ[0]`` to ``[4]``, second pulse after the first
     - 8.696 ns
     - 8.696 ns
     - 8.696 ns
   * - ``clk_occ[0]`` to ``[4]``, high time
     - 4.348 ns
     - 4.319 to 4.367 ns
     - 4.335 to 4.353 ns
   * - ``pclk_occ``, second pulse after the first
     - 20.000 ns
     - 20.000 ns
     - 20.000 ns
   * - unload bits
     - 12,810
     - 12,810
     - 12,810
   * - unknown in the unload
     - 456
     - 456
     - 456
   * - changed by the capture
     - 3,585
     - 3,585
     - 3,585
   * - differing from the zero-delay unload
     - reference
     - 0
     - 0

The 456 unknown bits come from SRAM outputs that the run never reads, and
they are unknown in every run. The bench's half period of 4.3475 ns rounds to
4.348 ns at its 1 ps precision, hence the 8.696 ns. The comparison rests on
one random pattern.

Timing checks
~~~~~~~~~~~~~

Each timed run annotates five SDF files, the top's and one per slice
instance. Every entry was applied in every run, and no timing check fired.

.. list-table:: SDF annotation and timing checks per run, ``check-gate-timed``, r24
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
     - 70,440
     - 44,898
     - 46,968
     - 46,970
     - 0
     - 0
   * - block
     - 319,662
     - 206,350
     - 216,554
     - 216,562
     - 0
     - 0

The violation counts hold for each of the eight runs (shift, BIST, reset and
at-speed capture, at slow and at fast). Each slice has 18 cell delays and 18
wires more than in r20, those of the ECO's ten cells and their nets, and the
same number of checks.

Infeasible timing-check pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The simulator reports two infeasible negative timing-check pairs in each
slice at slow, one per SRAM, none at fast and none in the top, in 1.0 and 1.1
alike. They are the address checks ``$setuphold(posedge X_CLK &&& X_RW_ACCESS,
X_ADDR)`` on ``A_ADDR``, ``B_ADDR``, ``A_BIST_ADDR`` and ``B_BIST_ADDR``, 36
bits per macro. Both data edges have a negative setup limit and a positive
hold limit (on ``A_ADDR[5]`` at slow, setup -0.6337 ns rising and -0.5097 ns
falling, hold 0.7441 ns and 0.6129 ns), and no single delay of the clock
meets both windows, by 0.004 to 0.047 ns. We found them by keeping one bus of
the two SRAM models at a time in a small harness. One address bus gives the
two pairs, and the data, enables and write and read enables give none.

The simulator then takes the negative setup limits as 0 and keeps the hold
limits. A sweep of address changes after the clock on ``u_slice0``'s SDF
flags changes from 0.05 to 0.60 ns after the edge as setup misses, where the
Liberty would let them pass. So these checks are stricter than the Liberty,
never looser, at the address pins at slow only. No timed run came near that
window (no violation in any timed run of r20 or r24), so the pairs hide no
miss (r24).

Memory BIST, capture and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The BIST run starts March C- from the TAP (``MBIST_CTRL``) with ``clk`` at
8.695 ns and polls ``MBIST_STATUS`` until busy falls. In zero delay and in
both timed runs of r24 BIST was done within 10,384 ``clk`` cycles of the start
(the figure includes the TAP polling after the end), with no failure bit set
over the eight buffers, and APB ``STATUS`` read ``00000201``, as in r20.

The capture run (zero delay only) takes two captures. Each gave two pulses on
each of ``clk_occ[0]`` to ``clk_occ[4]``, 8.696 ns apart, and two on
``pclk_occ``, 20.000 ns apart. The reset run checked the control outputs in
reset and at 8 points after it, with no unknown bit, in zero delay and at
both timed corners.

What the timed runs do not time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDF is fitted to the simulation netlists and to the kit's models before
the runs (``tb/gate/sdf_prepare.py``), and some of it cannot be timed there.
The counts below are those of r20. The preparation does not print them, and
r24 did not count them again, but the per-slice totals of timing checks are
r20's.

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
- The capture run with two captures is run in zero delay only. The timed
  at-speed run covers one capture.

Checks seen failing on bad inputs, release 1.1
----------------------------------------------

Every target above also ran its bad-input cases on the 1.1 files in r24, and
each case failed with its expected message, so the targets passed. The cases
new in 1.1:

- ``check-gate-sram-idle-case`` runs the gate-level bench on the 1.0
  netlists, and every one of the 32 enable pins is named (section SRAM
  enables in scan test).
- ``check-gate-timed`` takes an SDF in which one flop-to-flop wire of
  ``u_slice2`` (``u_align.lag_error[1]`` to ``u_regs.st_lag[1]``) is 10 ns
  longer. Exactly one unload bit differs:

  ::

     GATE FAIL atspeed: scan_out[40] unload bit 4 is 1, the reference has 0 (flop 205 of 209 from scan_in)

- ``check-sta-sram-case`` switches off an SRAM pin's check by other means
  than the macro's own pins, and the session fails
  (``MISS: 1 unconstrained endpoints, first
  {u_slice0/u_sram_main.u_ram/A_ADDR[0]}``).

The cases of r20 failed again on 1.1:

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
- ``check-physical`` rejected more hold buffers (20.88%), a short core (59.87%
  utilization), a wide channel (45.66 um), a slice fed over one supply pin
  (VDD 1.4111%, over 0.75%), slices at ten times their current (VDD 2.1510% to
  2.3870% at the slice pins, over 1.25%), a top with two VDD taps on each
  edge, and scaled-up currents (VDD Metal1 at 127.00% of its DC limit).

Not run here, release 1.1
-------------------------

- No test pattern generation has been run, so no fault coverage figure
  exists.
- The flat timing check times slow and fast, not the typical corner. Timing
  with coupling was not run.
- The at-speed comparison rests on one random pattern.
- The capture run with two captures runs in zero delay only.
- The RTL bench checks the enable rule only at the ports' clock edges in test
  mode, since the RTL has no chains. The gate-level runs cover shift.
- Gate-level simulation of functional traffic. The gate-level bench covers
  shift, capture, at-speed capture, BIST and reset.
- ``make bench-4state``, the RTL bench in the four-state simulator with the
  kit's models, was not run on 1.1. The target reads the sources of 1.0.
- The hold-buffer check does not count the ECO's delay cells (section Hold
  buffers).
