r25 to r27: release 1.1 from a clean checkout
=============================================

r25: CI
-------

``.ci/run`` on a clean clone of commit ``74cba32``, with an empty ``HOME``
and only ``PATH`` kept from the environment, passed in 779 s (``make ci``:
lock, design, bench, coverage and mutants of 1.1 and 1.0, the slice's flow
through placement with equivalence, and the early checks). It ran beside
r26, on the same machine. The same run on a clean clone of ``a7c1920``, the
commit that adds this record, passed in 563 s.

r26: ``make signoff`` in one go
-------------------------------

``make signoff`` on a clean clone of commit ``74cba32``, with an empty build
folder, ran once from start to end in 3,788 s (63 minutes) and ended with
status 0. In that one run:

- ``make base`` rebuilt both levels of release 1.0 from RTL to GDS at the
  pinned thread count and compared them with ``runs/release_1.0.sha256``:

  ::

     hsw_slice/final.def: OK
     hsw_slice/final.v: OK
     hsw_top/final.def: OK
     hsw_top/final.v: OK

- ``make eco`` ran the slice ECO and wrote the top on the new slice;
  ``eco-timing`` and ``eco-picture`` wrote the slack before and after and the
  picture of the ECO region;
- sign-off of both levels of 1.1, whole and with ``--record``:

  ::

     SIGNOFF PASS hsw_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
     SIGNOFF PASS hsw_top_eco: 31 passed; not applicable: rebuilt, faults, record

- ``make own-checks-eco`` on the same build, ending in ``own checks of
  release 1.1 passed``, each own check also failing on its bad input.

Comparison with the committed figures
-------------------------------------

``signoff run ... --record`` wrote the figures of both levels into the
clone's ``runs/signoff.csv``. The file came out byte for byte as committed
(r24's rows; ``git status`` clean), so every recorded figure of both levels
repeated. The figures that the README and ``doc/results.rst`` give for 1.1,
read from this run's reports:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - README and ``signoff.csv`` (r24)
     - r26
   * - sign-off: slice, top
     - SIGNOFF PASS, 30 and 31 checks
     - the same
   * - frozen, slice: added, removed, resized, moved, nets rerouted
     - 10, 0, 0, 0, 19; 6 of 6 unchanged
     - the same
   * - frozen, top
     - 0 changes in 15 of 15
     - the same
   * - slice setup, slow, func / shift / capture (ns)
     - +0.407 / +20.980 / +0.665
     - +0.40688 / +20.98 / +0.66489
   * - slice hold, fast (ns)
     - +0.079
     - +0.079226
   * - top setup, slow, func (ns); hold, fast, shift (ns)
     - +2.140; +0.044
     - +2.1398; +0.043578
   * - power: slice, top (mW)
     - 32.57, 140.75
     - 32.571, 140.75
   * - synthesis cells: slice, top
     - 15,028 and 8,003
     - the same
   * - cell area: slice, top (um2, own hold-buffer report)
     - 303,181 (r24 record)
     - 303,180.8 and 192,745.5
   * - flat timing, func: setup slow / fast, hold slow / fast (ns)
     - +0.408 / +3.548, +0.199 / +0.053
     - the same
   * - flat timing, shift: setup slow / fast (ns)
     - +5.095 / +7.020
     - the same
   * - clock tree, flat: insertion, skew at slow; the same at fast (ns)
     - 1.813, 0.173; 0.787, 0.072
     - the same
   * - shift edges of two groups, closest at slow (ns)
     - 9.469
     - the same
   * - nets across the slice boundary, worst share of a limit
     - 59.5% (``u_slice0/cfg_addr[3]``, capacitance)
     - the same (func, fast)
   * - slice logic cells in sign-off's count
     - 14,274
     - the same
   * - hold buffers: slice, top
     - 0.67%, 3.40%
     - the same
   * - slice utilization
     - 53.97%
     - the same
   * - channels
     - 30.66 um
     - the same
   * - IR at 1.25 times shift load, worst whole path
     - 0.1473%
     - 0.1473% (``VSS``, ``u_slice1``)
   * - current density: functional, shift
     - 56.30%, 12.19% (TopVia2)
     - the same
   * - antennas, strict deck: worst ratio, violations
     - 178.66 of 200, none
     - the same (TopMetal2)
   * - coverage, own, RTL
     - 100.0% of lines and branches
     - the same
   * - 1.0 RTL under the 1.1 bench
     - fails: enables high, words changed, second capture wrong
     - the same 16 enable lines, 8 words and capture line

No figure differed.

r27: ``--release`` and the hand-off
-----------------------------------

On r26's build, after a fast-forward to commit ``1f441a2`` (which changes
only the names of the hand-off targets and documents), sign-off ran once
more on each level with ``--release``, the slice first:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hsw_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hsw_top_eco: 32 passed; not applicable: rebuilt, faults

The slice took 319 s and the top 455 s. ``record`` compared each level's
figures with ``runs/signoff.csv``, and the top's ``levels`` check read this
run's slice report. The slack and power figures were those of r26.

``make handoff LEVEL=hsw_top`` then wrote the hand-off of 1.1 for both levels
into ``build/eco/handoff/``, and ``make handoff-check`` and ``make
handoff-cases`` ran on it:

::

   release 1.1: build/eco/handoff/hsw_slice/hsw_slice.v holds the ECO's 10 cells
   views: PASS                      (both levels; the top: 603 pins, 61 chains, 12,492 flops)
   handoff-check: PASS              (slice: nine sessions, each equal to the reference)
   handoff-check: PASS              (top: nine sessions, each equal to the reference)

Each level's folder holds 24 files under ``MANIFEST.sha256``, and each
``SOURCE`` names release 1.1 and commit ``1f441a2`` with no changes in the
work tree. The delivered files time as in r24: slice setup +0.322 ns at slow
(func), hold +0.041 ns at fast (shift); top +2.103 ns and +0.040 ns.
``handoff-cases`` then fed each hand-off check its bad input, and each
rejected it: the 1.0 slice (``NOT RELEASE 1.1: build/hsw_slice/final.v holds
0 of the ECO's 10 cells``), a shift constraint without ``test_clk3``
(``handoff-check: FAIL, 6 mismatches``), a view with gaps (``views: FAIL, 4
gaps``), a long chain (``scan: FAIL, 1 faults``), constraints that source a
helper (``SDC REFERS TO THE MACHINE OR IS INCOMPLETE``) and a late edge in
the protocol (``PROTOCOL MISMATCH``). The whole hand-off, both checks and
the cases took 502 s beside the ``--release`` runs.
