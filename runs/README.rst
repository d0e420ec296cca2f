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

Records: ``r01_first_synthesis.rst`` (r01, r02), ``r03_placement.rst`` (r03)
and ``r04_bench_and_mutants.rst`` (r04, r05). The pictures in this folder come
from ``make run-pictures``, which draws both placed levels and shrinks the
drawings.
