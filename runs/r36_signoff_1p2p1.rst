r36: sign-off of release 1.2.1
==============================

Both levels of r35's layout (the build of ``4cc488f``) were signed off whole
with ``signoff run --record -j 8``, the slice first, and the own checks ran
on the same build with ``make own-checks`` (34 minutes)::

    SIGNOFF PASS hsw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hsw_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    own checks passed

The first sign-off of the slice on this layout stopped in its power and IR
checks, whose netlist reader refused a cell and a wire that the early branch
had given one name (``clkbuf_early_leaf_0``); the names are apart since
``4cc488f``, and the run above is on the layout written after it. A top run
that had started on the layout before that fix was stopped and its folder
set aside, so the top run above started from an empty folder.
``runs/signoff.csv`` holds both levels' figures (commit ``f082c55``).

Hold buffers
------------

``make check-hold-buffers``, counted by function:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - 1.2 (r34)
     - 1.2.1
   * - slice
     - 277 cells, 2,892.2 um2, 0.97%
     - 251 cells, 2,835.9 um2, 0.95%
   * - top
     - 1,273 cells, 15,623.8 um2, 8.64% (over the limit)
     - 826 cells, 9,197.2 um2, 5.23%

Both checks of the new count failed on their bad inputs in this run: the
slice with its recorded hold cells renamed (``206 recorded hold cells are not
in ...``) and the slice with its other buffers swapped for delay cells under
plain names (``MISS: hold buffers take 10.54 %``).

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
     - +0.612 ns (1.2: +0.580)
     - +2.123 ns (+1.734)
     - +0.515 ns (+0.457)
   * - setup at slow, capture
     - +0.755 ns (+0.707)
     - +2.123 ns
     - +0.515 ns
   * - setup at slow, shift
     - +20.518 ns
     - +4.472 ns
     - +4.647 ns
   * - hold at fast, worst mode
     - +0.047 ns (+0.082)
     - +0.036 ns, shift (+0.058)
     - +0.055 ns (+0.056)
   * - worst clock-gating check in sign-off's setup reports
     - +1.102 ns, capture, slow (+1.186)
     - +5.414 ns, shift, slow
     -
   * - insertion and skew at slow / fast, all 12,205 sinks
     -
     -
     - 1.573 to 2.170 ns, skew 0.597 ns / 0.681 to 0.921 ns, 0.240 ns (1.2: 2.100 / 0.224 and 0.899 / 0.091)
   * - shift edges apart, slow
     -
     -
     - 9.197 ns (9.475)

The top's worst setup path is the demodulator inputs', ``dm_data[88]`` to
``u_slice2/dm_data[24]``, and it gained 0.389 ns: the port cell is now a
plain buffer and the inputs carry fewer hold cells. The slice's worst hold is
``cfg_wdata[11]`` to ``u_regs.bus_data[11]`` (+0.047 ns at fast).
Skew rose, since the early registers set the early end of the block's tree
(earliest ``u_slice2/u_ingress_main.port_data[2]``), and stays within the
specification's 0.7 ns. Sign-off's clock check on the slice's port
registers::

    port_skew/func/slow_1p08V_125C/clk 0.35712 ns (at most 0.5), u_ingress_main.port_data[2]$_DFF_PP0_/CLK at 0.705, mean 1.062; 0 of 167 port registers over
    port_skew/func/fast_1p32V_m40C/clk 0.13132 ns (at most 0.5), u_ingress_main.port_data[2]$_DFF_PP0_/CLK at 0.3187, mean 0.45; 0 of 167 port registers over

``make clock-gates`` on the slice: the free registers of the core clock
arrive 0.684 to 1.125 ns after the slice's pin at slow, the early ones
first, and the gated ones 1.037 to 1.165 ns.

Power, IR and the rest
----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - slice
     - top
   * - power at the workload (sign-off, goal)
     - 23.39 mW (at most 27.7; 1.2: 23.23)
     - 96.97 mW (at most 119.6; 1.2: 96.59)
   * - static drop at the workload (sign-off)
     - 0.039%
     - 0.306% (1.2: 0.322%)
   * - whole path's drop at 1.25 times shift load (own)
     - 0.1445% on the worst path (1.2: 0.1433%)
     -
   * - current density, functional / shift (own)
     - 42.78% / 12.44% of the DC limit, TopVia2 at a north tap (1.2: 42.53% / 12.62%)
     -
   * - shift power, from the gate-level shift dump
     - 6.91 to 7.00 mW per slice
     - 32.22 mW for the block (1.2: 32.18)
   * - utilization, routed
     - 53.53% (1.2: 53.44%)
     -
   * - channels between placed slice edges
     -
     - 30.66 um
   * - nets across the slice boundary, worst share of a limit
     -
     - 64.1% (capacitance, ``u_slice1/scan_in[4]``; 1.2: 57.3%)
   * - antennas across the slice boundary, worst ratio (strict deck)
     -
     - 179.14 of 200 (1.2: 177.49)

Gate-level runs on the final netlists pass: the 61 chains shift through in
zero delay and with SDF at slow and fast, capture, reset and BIST pass (BIST
done within 10,384 ``clk`` cycles, ``STATUS`` ``00000201``), and the
at-speed capture with SDF at slow and at fast gives 0 of 12,810 unload bits
different from the zero-delay unload (256 unknown in both). Bench: all
twelve runs pass. Coverage at the top 99.89% of lines and 99.73% of branches;
mutants top 28 of 30 and 20 of 20, slice 29 of 30 and 20 of 20, with the
survivors of r30. ``make check-abstract`` passes on both levels against
1.1's abstract, and ``make check-gating-lockstep`` and
``check-gating-bist-retest`` pass, each with its case failing.

The routed top, ``make routed-picture`` of this build, is
``runs/r36_routed.png`` (the slice: ``runs/r36_slice_routed.png``).

.. image:: r36_routed.png
   :width: 300

Not checked here: the gating hold checks of the slice, which are not among
the paths that sign-off's hold reports list; crosstalk on the controller's
mux select (design review, Q5).
