r21: the same commit built twice from an empty folder
=====================================================

The top's sign-off read different capacitances on the same slice pins in r14
and r16 (``u_slice1/st_lag[0]`` passed ``electrical`` in r14 and read 338.1 fF
in r16). Those runs were on two commits, ``d2e0f3d`` and ``f498fcb``, and the
second moved the grid's joins in the south and north margins by 1.5 um, which
changed the placement around them. So the difference came from the design, not
from the build. To show that a build repeats, we built commit ``f55c295``
twice more from clean clones, each with an empty build folder, at the pinned
thread count of the layout tool (8) and of synthesis:

- ``make signoff`` in one clone (r20), which builds both levels to GDS first;
- ``make final gds LEVEL=hsw_top`` in another, 233 s for both levels.

We then compared them with each other and with the working build of the same
files:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - file
     - two clean builds
     - working build
   * - ``hsw_slice/final.def``, ``final.v``, ``final.spef``
     - identical, byte for byte
     - identical
   * - ``hsw_top/final.def``, ``final.v``, ``final.spef``
     - identical, byte for byte
     - identical
   * - ``hsw_slice/views/hsw_slice.lef``, ``hsw_slice_slow.lib``
     - identical
     - identical
   * - ``hsw_slice/final.gds``, ``hsw_top/final.gds``
     - same size, 488 and 540 bytes apart
     - --

The GDS files differ only in the modification dates that each structure
carries. The placer's seed is a setting (``PLACE_SEED`` = 1), and every tool
is started with the build's thread count (``THREADS`` = 8, part of each
stage's stamp), so no result follows the machine.
