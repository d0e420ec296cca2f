r06 and r07: the slice routed, and its first whole sign-off run
===============================================================

r06 took the slice from placement to a routed database and GDS on commit
``4173275`` (``make final LEVEL=hsw_slice``, 8 threads, about 65 s from the
placed database: clock tree 7 s, global route 6 s, detailed route 36 s,
finish 6 s, GDS 4 s).

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 24 22

   * - stage
     - setup WNS / TNS at slow (ns)
     - hold WNS at fast (ns)
     - clock latency at slow (ns)
     - hold buffers, share of cell area
   * - placed (r03)
     - +0.714 / 0
     - --
     - ideal
     - --
   * - clock tree
     - +0.879 / 0
     - +0.051
     - 0.80 to 0.99
     - 138, 0.47%
   * - global route
     - +0.898 / 0
     - +0.054
     - 0.74 to 0.93
     - 204, 0.69%
   * - routed, extracted
     - +0.891 / 0
     - +0.035
     - 0.73 to 0.92
     - 204 (2,083 um2), 0.69%

The tree has 2,718 sinks (2,710 flops and the eight SRAM clock pins), 404
buffers in 5 levels with clusters of 8, well inside the 1.8 ns that the
specification gives the inside of a slice. ``scan_en`` has its own tree of
508 cells. Detailed routing went from 133 violations to 0, and the router's
12 late antenna violations were cured in the same run; 720,947 um of wire
and 131,517 vias. The global route left one Metal2 edge one track over the
held-back capacity, with real tracks free there.

The first sign-off timing run failed ``electrical``: 97 ports reached logic
with no buffer of their own, since the placement's repairs had removed the
port buffers. The clock-tree stage now starts with ``buffer_ports``, and the
rerun passed.

r07 was the first whole ``signoff run signoff/hsw_slice.toml`` (17 min 54 s),
on the routed slice of commit ``d6f389e``, with the bench's additions of
``ceb034c`` still in progress in the work tree (r08 repeats the run on a
clean commit):

::

   PASS  slack        57 of 57 items passed, 78 s
   PASS  clocks       15 of 15 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 143 s
   PASS  gatesim      24 of 24 items passed, 270 s
   PASS  ir           2 of 2 items passed, 354 s
   PASS  lvs          10 of 10 items passed, 382 s
   PASS  mutants      2 of 2 items passed, 443 s
   PASS  drc          3 of 3 items passed, 1070 s
           note: density was not checked
   ERROR record       0 of 1 items passed, 0 s
   figures: synth_cells=15020 power_mw=32.734 setup_slack_ns=1.1547 hold_slack_ns=0.063273
   SIGNOFF FAIL hsw_slice (not signed off): 29 passed; failed: record

Every check passed but ``record``, which needs the run's figures in
``runs/signoff.csv``; a run with ``--record`` writes them (r08). Sign-off's
timing per mode, slow / typical / fast:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - mode
     - setup (ns)
     - hold (ns)
   * - func, capture
     - +1.155 / +2.776 / +3.232
     - +0.262 / +0.139 / +0.066
   * - shift
     - +21.389 at slow
     - +0.224 / +0.124 / +0.063

Clock latency is 0.873 ns at slow, skew 0.063 ns, port skew 0.021 ns. The
closest hold paths are input ports with a minimum delay of 0 into their port
registers. The kit's DRC deck, run apart from sign-off with its main rules,
finds only the global minimum densities missed (Metal1 25.5%, Metal2 to
Metal5 11 to 15%, TopMetal1 18.9%, Activ 33%), since no metal or Activ fill
is drawn yet; sign-off's DRC does not judge density.

r08 repeated the whole run on the clean commit ``ceb034c`` with ``--record``
(17 min 45 s). Every check passed, with the same figures, and the figures went
into ``runs/signoff.csv``:

::

   figures: synth_cells=15020 die_area_um2=9.3852e+05 cell_area_um2=3.0392e+05 power_mw=32.734 setup_slack_ns=1.1547 hold_slack_ns=0.063273
   SIGNOFF PASS hsw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Four of the slice-level mutants survive while both draws pass their bars:
a bit of the argmax compare in the correlator, one term of the fill-age
compare in ``hsw_align``, port B's BIST enable in the collar, and, in the
control draw, the collar's access flag, the switch event's clear and the
reset of ``st_locked``. Each still wants a better test.

Not done yet: the slice's timing views for the top are still written from
the placed database, with ideal clocks, so the top cannot yet balance its
tree against the slice's real insertion.

r09: density fill
-----------------

The kit's DRC deck, run apart from sign-off with its main rules, misses only
the global minimum densities on the routed slice, since no metal or Activ fill
was drawn. ``flow/fill.py`` (``make fill``) adds boxes on the kit's filler
datatypes to a copy of the GDS, clear of every shape by the kit's fill rules
and off the SRAMs, and writes ``build/hsw_slice/filled.gds`` only when its own
checks pass: no fill box touches a shape or cut of its layer, the spacings to
the keep-out layers hold, and the densities lie within the deck's limits. It
refused a test clip with a Metal2 box laid over a wire. The deck then ran on
a copy of the r06 database with its fill (main rules 11.5 min, densities
2.5 min):

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 20

   * - layer
     - before
     - after
     - deck's limits
   * - Activ
     - 33.31%
     - 35.71%
     - 35 to 55%
   * - Metal1
     - 25.52%
     - 36.70%
     - 35 to 60%
   * - Metal2
     - 12.38%
     - 36.03%
     - 35 to 60%
   * - Metal3
     - 15.33%
     - 37.45%
     - 35 to 60%
   * - Metal4
     - 11.54%
     - 40.45%
     - 35 to 60%
   * - Metal5
     - 12.38%
     - 39.98%
     - 35 to 60%
   * - TopMetal1
     - 18.90%
     - 33.02%
     - 25 to 70%
   * - TopMetal2
     - 0%
     - 0%
     - 25 to 70%

The main rules found nothing; the density rules all pass but TopMetal2's,
which the slice leaves to the top, whose supply straps run over the slice on
that layer. The deck's extra rules were not run.

The fill is not in ``final.gds`` yet, which is the GDS that r08 signed off.
The slice's abstract keeps Metal1 to Metal5 closed but leaves TopMetal1 open
for the top's wires, which the slice's TopMetal1 fill would then lie under,
so the abstract or the fill on that layer has to change first. The fill is
also in the GDS only, so timing does not see its capacitance, and the Activ
density has little margin (35.71% against 35%).
