Runs
====

One row per run of the flow or of sign-off that decided something. Timing is
at the slow corner with 5% OCV and the specification's uncertainty; before the
clock tree, clocks are ideal. A dash means the run did not reach that stage.
Each run that decided something has a record beside this file.

.. list-table::
   :header-rows: 1
   :widths: 6 9 9 16 9 9 10 10 6 12

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow (tracks)
     - DRC
     - area (um2)
   * - r01
     - before ``0fe3ed5``
     - slice
     - synthesis, ``LAGS`` = 48
     - --
     - --
     - --
     - --
     - --
     - 476,788 cells and macros
   * - r02
     - before ``0fe3ed5``
     - slice
     - synthesis, ``LAGS`` = 36 and 34
     - --
     - --
     - --
     - --
     - --
     - 420,683 at 34
   * - r03
     - ``f07d725``
     - slice
     - placement
     - +0.714
     - 0
     - -0.355
     - 2
     - --
     - core 1,657.44 x 536.76 um, 51.8%
   * - r03
     - ``f07d725``
     - top
     - placement
     - +1.609
     - 0
     - +0.083
     - about 2,200
     - --
     - die 1,717.92 x 2,574.18 um
   * - r04
     - ``f07d725``
     - top
     - sign-off bench, RTL
     - --
     - --
     - --
     - --
     - --
     - 12 of 12 runs pass, ``words_per_kcycle`` 1000
   * - r05
     - ``f07d725``
     - top
     - sign-off mutants, RTL
     - --
     - --
     - --
     - --
     - --
     - 19 of 30 caught (26 needed), control 16 of 20
   * - r05b
     - ``ceb034c``
     - top
     - sign-off mutants, RTL
     - --
     - --
     - --
     - --
     - --
     - 26 of 30 caught, control 20 of 20
   * - r06
     - ``4173275``
     - slice
     - routed, GDS
     - +0.891
     - 0
     - +0.035 (fast)
     - 1 (global route)
     - 0 (router)
     - cells 303,919 um2, hold buffers 0.69%
   * - r07
     - ``d6f389e``
     - slice
     - whole sign-off
     - +1.155
     - 0
     - +0.063 (fast)
     - --
     - 0 (deck)
     - 29 checks pass; ``record`` fails (no row yet)
   * - r08
     - ``ceb034c``
     - slice
     - whole sign-off, ``--record``
     - +1.155
     - 0
     - +0.063 (fast)
     - --
     - 0 (deck)
     - SIGNOFF PASS
   * - r09
     - ``ceb034c`` database
     - slice
     - density fill, kit deck
     - --
     - --
     - --
     - --
     - 0 (main rules); TopMetal2 density left to the top
     - every other density within limits

Records: ``r01_first_synthesis.rst`` (r01, r02), ``r03_placement.rst`` (r03),
``r04_bench_and_mutants.rst`` (r04, r05, r05b) and ``r06_slice_routed.rst``
(r06 to r09). ``signoff.csv`` holds the figures of r08,
written by ``signoff run signoff/hsw_slice.toml --record``, against which later
runs are compared. The pictures in this folder come from ``make run-pictures``, which draws both placed levels and shrinks the
drawings.
