r42 to r45: release 1.3 at 7.692 ns
=====================================

r42: layout, sign-off and own checks
------------------------------------

Both levels were laid out from synthesis to the routed database at 7.692 ns
with the flow's settings as committed (``make LEVEL=hsw_top final gds``,
``THREADS=8``, 214 s), on the build of ``f17fcd6``: 1.2.1's RTL and flow, the
period and the south-edge shares of ``constraints/speed_grade.tcl``. No stage
carried a timing miss. Both levels were then signed off whole with
``signoff run --record -j 6``, the slice first::

    SIGNOFF PASS hsw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hsw_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The goals of release 1.3 passed on both levels: ``period_ns`` 7.692 (at most
7.692), ``power_mw`` 26.44 (at most 27.7) and 109.51 (at most 119.6), and
sign-off's power check confirmed that the workload ran ``clk`` at 7.692 ns.
``runs/signoff.csv`` holds these figures (commit ``f31599f``).

The settings were not changed for the faster clock. The trial (r41) met
every path group with them, and the two settings that the trial's groups
could have asked for, a setup margin on the pointer update and a later clock
at the macros, are not needed: the pointer update closed with 0.42 ns in the
slice and flat, and below sign-off's five worst (over +0.337 ns), and a later
macro clock would take the read path's margin.

The routed top is ``runs/r42_routed.png`` and the routed slice
``runs/r42_slice_routed.png`` (``make routed-picture``, shrunk).

.. image:: r42_slice_routed.png
   :width: 600

Timing by path group
~~~~~~~~~~~~~~~~~~~~

Slack at slow in ns, before (1.2.1's layout timed at 7.692 ns, r41) and after
(this layout). The slice's groups are from the slice's own parasitics in the
timer, with the south-edge budgets of each release; sign-off's reports list
only the five worst paths of each group.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - group
     - before
     - after
     - timer
   * - south edge into the slice, ``bist_en`` to ``B_BIST_MEN``
     - -0.407
     - +0.414
     - slice, func
   * - one-cycle pointer update (``head_index`` on)
     - -0.488
     - +0.423
     - slice; flat +0.423
   * - macro read, ``B_DOUT`` to ``u_egress.capture_div``
     - +0.271 (flat)
     - +0.317
     - sign-off; flat +0.313
   * - clock-gating enable, ``bist_hold`` to the collar's command gate
     - +0.174
     - +1.069
     - slice
   * - slice outputs on the south edge
     - +1.468
     - +3.122
     - slice
   * - top: demodulator inputs into the slices
     - min period -0.490 at ``u_slice0/clk``
     - +1.248; min period +0.309
     - sign-off
   * - block flat, func and capture
     - -0.488
     - +0.313
     - flat check

Sign-off by mode and corner (setup / hold, ns):

.. list-table::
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

The flat check (``make check-sta``) gave setup +0.313 ns at slow in func and
capture and +4.418 ns in shift, and hold +0.202 ns at slow and +0.055 ns at
fast in every mode.

Ten worst setup paths at slow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slice, the flow's final report on extracted wires: ten macro read paths from
``u_sram_div.u_ram/B_DOUT[15, 2, 5, 3, 4, 12, 14, 10, 11, 13]`` to
``u_egress.capture_div``, +0.312 to +0.331 ns, no cell between. Top, the same
report: the demodulator inputs into the slices through their port buffers,
``dm_data[25]`` to ``u_slice0/dm_data[25]`` +1.224 ns, then ``dm_data[47]``,
``[111]``, ``[15]``, ``[121]``, ``dm_cw_mse[4]``, ``dm_data[29]``, ``[34]``,
``dm_cw_mse[0]`` and ``dm_data[125]``, up to +1.285 ns. Block flat
(``runs/r41_trial_paths.tcl`` in the flat session): the same macro read path
in each of the four slices, +0.313 to +0.314 ns; the pointer update follows
at +0.423 ns.

Against 1.2.1 and the limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.2.1 (r36)
     - 1.3 (r42)
   * - power at the workload, slice / block
     - 23.39 / 96.97 mW
     - 26.44 / 109.51 mW (goals 27.7 / 119.6)
   * - cell area, slice / top (sign-off)
     - 299,307 / 176,019 um2
     - 298,688 / 176,628 um2
   * - hold and delay cells by function, slice / top
     - 0.95% / 5.23%
     - 0.98% / 5.11% (249 and 832 cells)
   * - utilization of the slice, routed
     - 53.53%
     - 53.47%
   * - insertion and skew flat at slow
     - 1.573 to 2.170 ns, 0.597 ns
     - 1.609 to 2.165 ns, 0.557 ns
   * - shift edges apart, at slow
     - 9.197 ns
     - 9.337 ns
   * - static drop at the workload, slice / top (sign-off)
     - 0.039% / 0.306%
     - 0.039% / 0.338%
   * - whole path's drop at 1.25 times shift load (own)
     - 0.1445%
     - 0.1420%
   * - current density, functional / shift (own)
     - 42.78% / 12.44%
     - 48.06% / 12.77% (TopVia2 at a north tap)
   * - nets across the slice boundary, worst share of a limit
     - 64.1%
     - 62.4% (``u_slice2/cfg_wdata[12]``)
   * - the top's share of the south edge, in / out (budget 3.65 / 2.75 ns)
     - 3.26 / 2.38 ns (at 8.695 ns)
     - 3.254 / 2.394 ns
   * - antennas across the slice boundary (strict deck)
     - 179.14 of 200
     - 178.49 of 200

The slice's cell area fell by 619 um2, since its south edge is no longer
sized for half the period, and the top's rose by 609 um2. Leakage at
sign-off's power corner (typical) is 3.99 uW in the slice (4.01 in 1.2.1) and
2.20 uW in the top's own cells (2.19), summed from sign-off's instance power
tables; power at the workload is almost all dynamic, and it grew by 13.0% in
the slice and 12.9% in the block, with the clock (8.695 / 7.692 = 1.130).

Power by class at the workload (``make power-split``, sign-off's power runs;
the top's level is its own cells, the slices apart), 1.2.1 from r38's build:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - class (mW)
     - slice 1.2.1
     - slice 1.3
     - top 1.2.1
     - top 1.3
   * - clock tree
     - 2.450
     - 2.811
     - 1.022
     - 1.210
   * - register clock pins
     - 5.651
     - 6.390
     - 1.604
     - 1.708
   * - register data
     - 3.055
     - 3.453
     - 0.001
     - 0.001
   * - logic
     - 2.661
     - 3.009
     - 0.789
     - 0.830
   * - macros
     - 9.573
     - 10.777
     - 0.000
     - 0.000
   * - level
     - 23.390
     - 26.439
     - 3.416
     - 3.749

The slice's classes grow by 13 to 15%, with the clock. In the top's own
cells the register clock pins and logic grow by 5 to 7%, since part of them
run on ``pclk`` and ``tck``, and the clock tree by 18%.

Own checks
~~~~~~~~~~

``make own-checks`` ran on the same build at ``8762fc9`` (68 minutes, beside
other runs), with ``check-period`` judging the south-edge shares too. Every check passed but two, and both failures were in the
checks' own preparation, not in the design:

- ``check-gate-timed``: the SDF preparation stopped because the wire from
  ``u_slice3``'s port buffer to ``st_peak[2]`` is 10.1 ps under the top's
  load, over the 10 ps that it allowed to drop unapplied. The preparation
  now adds each such wire to the arcs of the cell that drives it
  (``5e6ea0d``), and ``make check-gate-timed`` then passed on the same
  build: per-chain shift, BIST and reset with SDF at slow and fast, and
  at-speed capture with two pulses at 7.692 ns giving the zero-delay unload.
- ``check-antenna-case``: the bad input's generator found no room beside
  ``u_slice0``'s west inputs for its long wire in the new top's routing. It
  now tries the slices in turn (``9299482``), and on the same build it took
  ``u_slice2``'s ``dm_cw_start[0]``, and the check failed as it must, with
  ``Ant.b_TopMetal2`` at ``u_slice2/input3263`` and its neighbours (ratios
  up to 810). The check itself passed on the real GDS (178.49 of 200).

``check-period`` and its case, ``check-sta-share`` and its case, and
``check-survivors`` and its case passed. ``make bench-4state`` ran the
twelve bench runs in the four-state simulator at 7.692 ns, all passing. Mutants: the slice 28 of 30 and the
top 28 of 30, both over the bar. The slice has a new survivor, the
``!in_codeword`` term of ``u_select.restart_wait`` inverted, which the locked
bench caught at 8.695 ns.

r43: ``make signoff`` from a clean checkout
-------------------------------------------

``make signoff`` ran once on a fresh clone of ``9299482`` with an empty
build folder and an empty ``HOME``, from start to end in 6,589 s (the release runs of r44 shared the
machine for its last half hour), and
ended with::

    SIGNOFF PASS hsw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hsw_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    own checks passed
    make signoff passed

``runs/signoff.csv`` came out byte for byte as committed from r42, so every
sign-off figure of the README and the release notes repeated. The routed
DEF, netlist and parasitics of both levels and the slice's abstract and slow
and fast views have the same SHA-256 as r42's build. Two earlier starts of
this run, of ``f31599f`` and ``5e6ea0d``, were stopped before their own
checks as each of r42's two own-check failures was found, so that the run
would be of the commit that fixes both. The own bench of the slice's restart-wait survivor
(``e3a9f3b`` and after) came later than ``9299482``; it checks the RTL
alone, and ``make check-survivors`` and its case pass on ``d7a92e7``.

r44: release run and hand-off
-----------------------------

On r43's build, each with a folder of its own::

    signoff run signoff/hsw_slice.toml --release -j 6
    SIGNOFF PASS hsw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/hsw_top.toml --release -j 6
    SIGNOFF PASS hsw_top: 31 passed; not applicable: frozen, rebuilt, faults

``record`` passed 19 of 19 items on each level, and the goals of 1.3 passed
on each. ``make handoff LEVEL=hsw_top`` then wrote both levels' hand-off
(24 files in each manifest, ``SOURCE`` naming ``9299482`` with no local
change), with the clock at 7.692 ns in every mode's SDC (``create_clock
-name clk -period 7.692000``) and timing views from the 1.3 layouts.
``make handoff-check`` timed the handed-off views and constraints against the
routed levels in every mode and corner with the same figures
(``handoff-check: PASS``; func at slow +1.222 ns setup, shift at fast
+0.039 ns hold), and ``make handoff-cases`` saw each hand-off check fail on
its bad input.

r45: CI
-------

``.ci/run`` on a clean clone of ``d7a92e7`` with an empty ``HOME`` passed
in 445 s.
