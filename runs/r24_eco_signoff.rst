r24: sign-off of release 1.1 and its own checks
===============================================

Both levels of release 1.1 were signed off whole on the working build of
r23 (commits ``b0c0f75`` to ``267b6f9``), the slice first, each with
``--record``:

::

   SIGNOFF PASS hsw_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hsw_top_eco: 31 passed; not applicable: rebuilt, faults, record

The top's ``levels`` check found the slice's run on the same GDS and RTL.
Two trial runs before these failed only where r23 says (the frozen check on a
database, and ``record`` without ``--record``).

Frozen
------

::

   hsw_slice_eco  frozen 6 of 6: ports, clock_tree, placement, pins, pin_order, outline: 0 changes
                  cells_added=10 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=19
   hsw_top_eco    frozen 15 of 15: ports, netlist, clock_tree, placement, base_layers, pins,
                  pin_order, outline and every layer from Metal1 to TopMetal2: 0 changes
                  cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0

The slice's 19 rerouted nets are the 17 that the ECO touched and two
neighbours that the router took along.

Slack by mode and corner
------------------------

Sign-off's figures, setup / hold in ns, before (r20, release 1.0) and after:

.. list-table::
   :header-rows: 1
   :widths: 10 12 26 26 26

   * - level
     - mode
     - slow
     - typical
     - fast
   * - slice 1.0
     - func
     - +0.585 / +0.283
     - +1.902 / +0.156
     - +2.671 / +0.079
   * - slice 1.1
     - func
     - +0.407 / +0.283
     - +1.806 / +0.156
     - +2.612 / +0.079
   * - slice 1.0
     - shift
     - +20.001 / +0.283
     - +21.318 / +0.156
     - +22.087 / +0.079
   * - slice 1.1
     - shift
     - +20.980 / +0.283
     - +21.957 / +0.156
     - +22.527 / +0.079
   * - slice 1.0
     - capture
     - +0.585 / +0.283
     - +1.902 / +0.156
     - +2.671 / +0.079
   * - slice 1.1
     - capture
     - +0.665 / +0.283
     - +2.541 / +0.156
     - +3.111 / +0.079
   * - top 1.0 and 1.1
     - func, capture
     - +2.140 / +0.209
     - +3.082 / +0.115
     - +3.594 / +0.058
   * - top 1.0 and 1.1
     - shift
     - +4.897 / +0.209
     - +6.284 / +0.115
     - +7.067 / +0.044

The slice's worst setup path in func is now ``bist_en`` into
``u_sram_div.u_ram`` (+0.4069 ns at slow), then ``u_sram_main.u_ram``
(+0.4407 ns): the new gate stands between the BIST enable's delay cell and
the macro pin. In shift and capture, ``test_mode`` is 1 and those paths are
constant, so the slice gains there. Hold does not move. The ten worst
endpoints on the flow's parasitics are in the r23 record. The top's figures
are those of 1.0 to the picosecond: the slice's views change only at
``test_mode`` and ``bist_en`` (up to +0.433 ns of hold and +0.207 ns of
setup at slow, which the top's paths to those pins absorb) and by at most
1.1 ps elsewhere.

Sign-off's other figures: slice 32.57 mW and 0.066% static drop at the
workload, 303,181 um2 of cells (1.0: 32.56 mW, 0.066%); top 140.75 mW and
0.402% (1.0: 140.72 mW, 0.402%). The slice's electrical check passes at the
new output load of 0.55 pF.

Bench, coverage and mutants
---------------------------

The bench of 1.1 (``eco/bench.patch``) passes on both levels. Its ``scan``
run now checks that a second capture shows the last word read before
``test_mode`` rose, and resets the core before the clocks start again.
Coverage and mutants keep their bars:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - 1.0, top (r20)
     - 1.1, top
     - 1.1, slice
   * - lines
     - 99.89%
     - 99.89%
     - 99.83%
   * - branches
     - 99.74%
     - 99.74%
     - 99.46%
   * - mutants caught
     - 26 of 30
     - 26 of 30
     - 30 of 30
   * - control mutants
     - 20 of 20
     - 20 of 20
     - 20 of 20

The top's draw holds one new mutant, ``~test_mode`` stuck at 0 in the gate
on ``B_MEN`` of ``u_slice0``'s main buffer; the second capture catches it.
The four survivors are those of r20. The slice's draw holds ``bist_b_men``
stuck at 0 in the new gate, which the ``bist`` run catches.

Sign-off's bench cannot see inside the design, and it allows twelve runs, so
the enable rule and the buffers' content are checked by a checker of our own
that is bound into every macro model: ``make bench-sram-idle`` runs the
twelve runs with it (each of the eight macros saw 290 clock edges in test
mode, all with every enable low, and its words unchanged), and
``bench-sram-idle-case`` runs the 1.1 bench on the 1.0 RTL, which fails:

::

   BENCH FAIL scan: slice 0 u_sram_main A_MEN is 1 at a clock edge in test mode
   BENCH FAIL scan: slice 0 u_sram_main word 464 changed in test mode from f569 to 02f4
   BENCH FAIL scan: slice 0: the second capture shows 8acc, expected dfc9, the last word read
     before test_mode rose (8acc follows it)

Sixteen enable lines came (``A_MEN`` and ``B_MEN`` of both macros in every
slice), and eight changed words. In RTL simulation the chains do not exist,
so the BIST enables never rise in test mode there; the gate-level runs below
cover them.

Gate level
----------

On the 1.1 netlists every zero-delay run (``shift``, ``capture``, ``bist``,
``reset`` and the new ``atspeed``) passes, and each prints how often the 32
enable pins rose while ``test_mode`` was 1: never. The same bench on the 1.0
netlists (``check-gate-sram-idle-case``) names all 32, for example
``u_slice0.u_sram_main.u_ram.A_MEN rose 31 times`` in the shift run.

Capture with delays: the ``atspeed`` run loads every chain, takes the clock
controller's two pulses and unloads every chain; with SDF at slow and at
fast, 0 of the 12,810 unload bits differ from the zero-delay unload (456 are
unknown in both, from SRAM outputs that the run never reads, 3,585 were
changed by the capture). An SDF with one flop-to-flop wire in ``u_slice2``
made 10 ns longer gives exactly one differing bit:

::

   GATE FAIL atspeed: scan_out[40] unload bit 4 is 1, the reference has 0 (flop 205 of 209 from scan_in)

Every timed run reports 0 timing-check violations. The simulator finds two
timing-check pairs infeasible in each slice at slow, one per SRAM, none at
fast and none in the top, in 1.0 and 1.1 alike:

::

   NTC (31.9) 10986 delayed nets shifted on 2712 instances (max 718 ticks), ... 2 infeasible

They are the address checks, ``$setuphold(posedge X_CLK &&& X_RW_ACCESS,
X_ADDR)`` on ``A_ADDR``, ``B_ADDR``, ``A_BIST_ADDR`` and ``B_BIST_ADDR``, 36
bits a macro. Both edges have a negative setup and a positive hold limit
(``A_ADDR[5]`` at slow: setup -0.6337 ns rising and -0.5097 ns falling, hold
0.7441 and 0.6129 ns), and no single delay of the clock meets both windows,
by 0.004 to 0.047 ns. We found them by keeping one bus of the two SRAM models
at a time in a small harness (one address bus gives ``2 infeasible``, data,
enables and write and read enables give none). The simulator then takes the
negative setup limits as 0 and keeps the hold limits: a sweep of address
changes after the clock, on ``u_slice0``'s SDF, flags changes from 0.05 to
0.60 ns after the edge as setup misses. So the checks are stricter than the
Liberty, never looser, at the address pins at slow only, and no run comes
near that window. They do not matter for these results.

Power and drop in shift
-----------------------

The shift load comes from the gate-level shift dump. 1.0's figures were
made again on the release 1.0 build in this run, and equal those that
``doc/results.rst`` gave for release 1.0. Drops at 1.25
times the load:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - 1.0 (r20)
     - 1.1
   * - shift power of a slice, of it the SRAMs
     - 7.18 to 7.32 mW, 0.46 to 0.61 mW
     - 6.82 to 6.88 mW, 0.085 to 0.092 mW
   * - shift power of the block
     - 33.54 mW
     - 31.93 mW
   * - drop in a slice, VDD / VSS
     - 0.0095% / 0.0174%
     - 0.0116% / 0.0174%
   * - drop from the taps to the slice pins, VDD / VSS
     - 0.1280% / 0.1316%
     - 0.1264% / 0.1300%
   * - worst whole path
     - 0.1489%
     - 0.1473%
   * - worst current density (TopVia2 at a tap)
     - 12.83%
     - 12.19%

In 1.0 the 32 enable pins made 0.28 to 0.67 transitions per shift cycle; in
1.1 none, and what is left of the macros' power comes from their clocks. The
slice's own VDD drop rises a little because its south and scan outputs now
drive 0.55 pF in the constraints that the analysis reads; with 1.0's
constraints the 1.1 slice gives 0.0095%. At functional load the worst
current density is 56.30% (TopVia2), against 56.29% in r20.

Other own checks on 1.1
-----------------------

::

   coverage (own):          100.0% of lines (921), 100.0% of branches (380); one run alone 87.8% and 72.9%
   hold buffers:            slice 0.67%, top 3.40%
   utilization:             slice 53.97% (own bound 54%, 53.96% in r20)
   channels:                30.66 um
   flat timing, func:       setup +0.408 ns at slow, +3.548 ns at fast; hold +0.199 ns and +0.053 ns
   clock tree:              skew 0.173 ns; shift separation 9.469 ns; boundary 59.5%
   antennas (strict deck):  worst 178.66 of 200, no violation; without the diodes 280 violations

The flat check failed at first in shift and capture, with 720 SRAM pins as
unconstrained endpoints: the macros' checks on address, data and write and
read enables hold only while an enable is high, and case analysis now holds
the enables low. The check lists such pins apart when every check on them is
switched off by constants on that SRAM's own pins, an enable among them, and
``check-sta-sram-case`` shows that it still fails an SRAM pin whose check is
switched off otherwise:

::

   MISS: 1 unconstrained endpoints, first {u_slice0/u_sram_main.u_ram/A_ADDR[0]}

Sign-off's own ``constrained`` check passed these pins in both modes.

Hand-off
--------

``make handoff-eco LEVEL=hsw_top`` wrote both levels' hand-off of 1.1 into
``build/eco/handoff/``, and ``handoff-check-eco`` passed on both levels, each
mode and corner matching a session on the committed constraints to 1 ps
(slice: setup +0.322 ns in func at slow, hold +0.041 ns in shift at fast; top
+2.103 ns and +0.040 ns). Its cases failed as they must, among them a new
check that refuses a slice without the ECO's ten cells (``NOT RELEASE 1.1:
build/hsw_slice/final.v holds 0 of the ECO's 10 cells``). The slice's LEF is
the same as 1.0's, byte for byte, and so are the top's netlist and
parasitics.

Not run or still open
---------------------

- The enable rule is checked in RTL only at the ports' clock edges in test
  mode, since the RTL has no chains; gate level covers shift.
- The at-speed comparison rests on one random pattern.
- No pattern generation has been run.
