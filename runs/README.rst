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
   * - r10
     - ``0ad8f82``
     - top
     - routed, GDS
     - +2.068
     - 0
     - +0.056 (fast)
     - 7 (global route)
     - 0 (router)
     - die 1,758.24 x 2,657.34 um, hold buffers 2.65%
   * - r10
     - ``ca0e2c3``
     - top
     - routed, shift hold repaired, GDS
     - +0.847
     - 0
     - +0.059 (fast)
     - 7 (global route)
     - 0 (router)
     - 11,013 cells, hold buffers 5.73%
   * - r11
     - ``169c370``
     - top
     - whole sign-off
     - pass
     - --
     - -0.519 (shift, slow)
     - --
     - not finished
     - 25 checks pass; structure, slack, lvs fail
   * - r12
     - ``ca0e2c3`` build
     - block
     - own checks
     - +0.814 (flat)
     - 0
     - +0.059 (flat, fast)
     - --
     - --
     - skew 0.664 ns, separation 9.19 ns
   * - r13
     - ``d2e0f3d``
     - slice
     - whole sign-off
     - +1.092
     - 0
     - +0.080 (fast)
     - --
     - 0 (deck)
     - SIGNOFF PASS, 32.54 mW, IR 0.0495%
   * - r14
     - ``d2e0f3d``
     - top
     - whole sign-off
     - +0.911
     - 0
     - +0.059 (fast)
     - --
     - 0 (deck)
     - 30 checks pass, record has no row; IR 0.536%
   * - r15
     - ``f1a1142``
     - top
     - whole sign-off, stopped after IR
     - pass
     - --
     - pass
     - --
     - --
     - IR 1.18% on VSS, over 1.0%
   * - r16
     - ``f498fcb``
     - top
     - whole sign-off, ``--record``
     - +0.922
     - 0
     - +0.065 (fast)
     - --
     - 0 (deck)
     - 29 pass; electrical: 2 slice pins over 300 fF
   * - r17
     - ``f498fcb`` build
     - block
     - own checks
     - +0.814 (flat)
     - 0
     - +0.061 (flat, fast)
     - --
     - --
     - skew 0.501 ns, current density 67.5%

   * - r18
     - ``7f57bf6``
     - slice
     - routed, sign-off's timing groups
     - +0.804
     - 0
     - +0.075 (fast)
     - --
     - 0 (router)
     - cells 304,128 um2, 54.08% with the port diodes
   * - r19
     - ``507d8ee``
     - top
     - routed, sign-off's timing groups
     - +1.974
     - 0
     - +0.048 (fast)
     - --
     - 0 (router)
     - hold buffers 3.66%, current density 56.2%
   * - r20
     - ``f55c295``
     - slice
     - ``make signoff``: whole sign-off, ``--record``
     - +0.585
     - 0
     - +0.079 (fast)
     - --
     - 0 (deck)
     - SIGNOFF PASS, 28 checks; cells 303,076 um2, 53.96%
   * - r20
     - ``f55c295``
     - top
     - ``make signoff``: whole sign-off, ``--record``
     - +2.140
     - 0
     - +0.044 (fast, shift)
     - --
     - 0 (deck)
     - SIGNOFF PASS, 29 checks; IR 0.402% at 140.72 mW
   * - r21
     - ``f55c295``
     - both
     - two clean builds to GDS
     - --
     - --
     - --
     - --
     - --
     - DEF, netlists, SPEF and views identical

   * - r22
     - ``0b03fb4``, r20's build
     - both
     - ``signoff run --release``
     - +0.585, +2.140
     - 0
     - +0.079, +0.044
     - --
     - 0 (deck)
     - SIGNOFF PASS on both, ``lock`` and ``record`` included
   * - r23
     - ``71d9ad0`` to ``b0c0f75``
     - both
     - ``make base``, ``make eco``: release 1.0 rebuilt and equal to its checksums; the slice ECO of 1.1 (10 cells), the top on it
     - +0.402
     - 0
     - +0.056
     - --
     - 0 (router)
     - slice 53.97% utilization
   * - r24
     - ``b0c0f75`` to ``267b6f9``
     - both
     - whole sign-off of 1.1, ``--record``, and the own checks of 1.1
     - +0.407, +2.140
     - 0
     - +0.079, +0.044
     - --
     - 0 (deck)
     - SIGNOFF PASS on both; frozen: 10 cells added, 0 moved, 19 nets rerouted
   * - r25
     - ``74cba32``
     - both
     - CI (``.ci/run``) on a clean clone, empty ``HOME``
     - --
     - --
     - --
     - --
     - --
     - passed, 779 s
   * - r26
     - ``74cba32``
     - both
     - ``make signoff`` from a clean clone, once from start to end
     - +0.407, +2.140
     - 0
     - +0.079, +0.044
     - --
     - 0 (deck)
     - SIGNOFF PASS on both, own checks pass; ``signoff.csv`` and the compared figures repeated
   * - r27
     - ``1f441a2``, r26's build
     - both
     - ``signoff run --release``; ``make handoff``, ``handoff-check``, ``handoff-cases``
     - +0.407, +2.140
     - 0
     - +0.079, +0.044
     - --
     - 0 (deck)
     - SIGNOFF PASS on both, ``record`` 19 of 19 on each; hand-off of 1.1, ``handoff-check`` PASS on both levels
   * - r28
     - ``74cba32``, r26's build; RTL of ``84747c9``
     - both
     - sign-off's power check alone; ``make power-split``; ``make load-duty`` on the 1.1 RTL
     - --
     - --
     - --
     - --
     - --
     - slice 32.57 mW, block 140.75 mW; register clock pins 12.40 mW of the slice's
   * - r29
     - ``71a1740`` to ``15f317e``
     - both
     - gated RTL, its bench and own tests; layouts to 1.1's abstract; clock gate report
     - +0.457, +1.707 (flow)
     - 0
     - +0.055, +0.056 (flow)
     - 0
     - 0 (router)
     - slice core 1,657.44 x 536.76 um, 50.97% at the floorplan; ``check-abstract`` passes on both
   * - r30
     - ``15f317e``'s build, configuration of ``b51fe26``
     - both
     - whole sign-off with ``--record``, own checks
     - +0.580, +1.734
     - 0
     - +0.082, +0.058
     - --
     - 0 (deck)
     - SIGNOFF PASS on both (top after the crossing entry's new names); 23.23 mW and 96.59 mW
   * - r31
     - ``0d8e2ae``
     - both
     - ``make signoff`` from a clean clone, once from start to end
     - +0.580, +1.734
     - 0
     - +0.082, +0.058
     - --
     - 0 (deck)
     - SIGNOFF PASS on both, own checks pass; ``signoff.csv``, DEF, netlists and SPEF as in r30
   * - r32
     - ``e289205``, r31's build
     - both
     - ``signoff run --release``; ``make handoff``, ``handoff-check``, ``handoff-cases``
     - +0.580, +1.734
     - 0
     - +0.082, +0.058
     - --
     - 0 (deck)
     - SIGNOFF PASS on both with ``--release``, ``record`` 19 of 19 on each; hand-off of 1.2, ``handoff-check`` PASS on both levels
   * - r33
     - ``5b33b0a``
     - both
     - CI (``.ci/run``) on a clean clone, empty ``HOME``
     - --
     - --
     - --
     - --
     - --
     - passed, 322 s; again on ``5769715`` (documents only), 325 s
   * - r34
     - r31's build of ``0d8e2ae`` (1.2), check of ``6a2d662``
     - both
     - hold cells by function; hold paths into the slices
     - +0.580, +1.734
     - 0
     - +0.082, +0.058
     - --
     - --
     - top 8.64% by function, over the limit (5.93% by name); slice 0.97%
   * - r35
     - ``c574a18`` to ``4cc488f``
     - both
     - five layouts to GDS, flow reports
     - +0.513, +2.120 (flow)
     - 0
     - +0.062, +0.055 (flow)
     - 0
     - --
     - top 6.70%, 5.62%, 5.62%, 5.19%, 5.23% by function; slice 0.95%
   * - r36
     - ``4cc488f``'s build
     - both
     - whole sign-off with ``--record``, own checks
     - +0.612, +2.123
     - 0
     - +0.047, +0.036
     - --
     - 0 (deck)
     - SIGNOFF PASS on both (29 and 30 checks); hold cells 0.95% and 5.23%; 23.39 mW and 96.97 mW
   * - r37
     - ``f082c55``
     - both
     - ``make signoff`` from a clean clone, once from start to end
     - +0.612, +2.123
     - 0
     - +0.047, +0.036
     - --
     - 0 (deck)
     - SIGNOFF PASS on both; ``signoff.csv``, DEF, netlists, parasitics and views as in r36; 2,753 s
   * - r38
     - ``b3fd1b7``
     - both
     - ``make signoff`` from a clean clone, ``signoff run --release``, ``make handoff`` and ``handoff-check``
     - +0.612, +2.123
     - 0
     - +0.047, +0.036
     - --
     - 0 (deck)
     - SIGNOFF PASS on both, and with ``--release`` (30 and 31 checks, ``record`` 19 of 19); hand-off of 1.2.1, ``handoff-check`` PASS; 6,970 s
   * - r39
     - ``b3fd1b7``
     - both
     - CI (``.ci/run``) on a clean clone, empty ``HOME``
     - --
     - --
     - --
     - --
     - --
     - passed, 585 s
   * - r40
     - ``6a9d7e2`` (branch of ``b3fd1b7``)
     - top
     - own benches for the top's two surviving mutants, and later the slice's restart-wait survivor at 7.692 ns
     - --
     - --
     - --
     - --
     - --
     - both benches pass on the RTL and fail on their mutants; the egress mutant shows at the ports
   * - r41
     - ``b3fd1b7`` with the period at 7.692 ns
     - both
     - trial at 7.692 ns: 1.2.1's layout timed, and a fresh layout to the routed database
     - -0.391, min period -0.490 (1.2.1 layout); +0.112, +1.406 (fresh)
     - --
     - +0.078, +0.040 (fresh)
     - 0
     - --
     - flat -0.488 ns on 1.2.1's layout, +0.268 ns fresh; every group met fresh
   * - r42
     - ``f17fcd6`` (layout, sign-off), ``8762fc9`` to ``9299482`` (own checks)
     - both
     - release 1.3 at 7.692 ns: layout, whole sign-off with ``--record``, own checks
     - +0.317, +1.248
     - 0
     - +0.075, +0.041
     - 0
     - 0 (deck)
     - SIGNOFF PASS on both (29 and 30 checks) with the goals of 1.3; 26.44 mW and 109.51 mW; hold cells 0.98% and 5.11%; own checks pass, two after fixes to their own preparation
   * - r43
     - ``9299482``
     - both
     - ``make signoff`` from a clean clone, once from start to end
     - +0.317, +1.248
     - 0
     - +0.075, +0.041
     - 0
     - 0 (deck)
     - SIGNOFF PASS on both; own checks passed; ``signoff.csv``, DEF, netlists, parasitics and views as in r42; 6,589 s
   * - r44
     - ``9299482``
     - both
     - ``signoff run --release``, ``make handoff`` and ``handoff-check`` on r43's build
     - +0.317, +1.248
     - 0
     - +0.075, +0.041
     - --
     - 0 (deck)
     - SIGNOFF PASS on both (30 and 31 checks, ``record`` 19 of 19); hand-off of 1.3 at 130 MHz, ``handoff-check`` PASS
   * - r45
     - ``d7a92e7``
     - both
     - CI (``.ci/run``) on a clean clone, empty ``HOME``
     - --
     - --
     - --
     - --
     - --
     - passed, 445 s
   * - r46
     - ``c5fb5fc``
     - slice
     - ECO on 1.3's routed slice (81 cells added, 2 removed), equivalence proved
     - +0.309 (flow)
     - 0.000
     - +0.229 (flow, slow)
     - --
     - 0
     - 300,185 cells
   * - r47
     - ``c5fb5fc``, ``095dd4b``
     - both
     - SIGNOFF PASS with ``--record`` on both 1.4 levels; own checks; bench, coverage and mutants again on ``095dd4b``
     - +0.314 slice, +1.248 top
     - 0.000
     - +0.072 slice, +0.040 top
     - --
     - 0
     - 300,185 slice cells, 176,628 top cells
   * - r48
     - ``5f8fd42``
     - both
     - on r47's build: hand-off and its check pass; ``signoff run --release`` SIGNOFF PASS on both
     - --
     - --
     - --
     - --
     - --
     - --
   * - r49
     - ``3666608``
     - both
     - ``make signoff`` on a clean clone, then hand-off, its check and cases, and ``signoff run --release`` on both
     - +0.314 slice, +1.248 top
     - 0.000
     - +0.072 slice, +0.040 top
     - --
     - 0
     - SIGNOFF PASS on both, ``signoff.csv`` unchanged; own checks passed; release runs 31 and 32 checks, ``record`` 19 of 19; 3,539 s
   * - r50
     - ``80d9896``
     - both
     - release 1.5 laid out anew from ``rtl/``; SIGNOFF PASS with ``--record`` on ``hsw_slice`` and ``hsw_top``; own checks started, lost with the build folder; each item's test fails on 1.4's RTL and passes on 1.5's
     - +0.332 slice, +1.238 top
     - 0.000
     - +0.063 slice, +0.035 top
     - --
     - 0
     - 303,919 slice cells, 177,748 top cells; gate-level runs failed from seed 1 before the SRAM wrapper's properties waited for an idle macro
   * - r51
     - ``9a2b61c``
     - both
     - ``make signoff`` from a clean checkout: SIGNOFF PASS on both with r50's figures; own checks failed (gate-level BIST unknown, ``scan_out`` unknown in reset, share 3.678 ns over 3.65, slice utilization 54.05%, a stale bad input); bench draws of ``mixed`` seeds 1 to 600 failed 21 times on the bench's and model's own faults
     - +0.332 slice, +1.238 top
     - 0.000
     - +0.063 slice, +0.035 top
     - --
     - 0
     - 303,919 slice cells, 177,748 top cells
   * - r52
     - ``ffcd36c``
     - both
     - ``make signoff`` from a clean checkout, with r51's mends: SIGNOFF PASS with ``--record`` on both, every own check passed; ``signoff run --release`` and the hand-off on that build
     - +0.257 slice, +1.073 top
     - 0.000
     - +0.078 slice, +0.015 top
     - --
     - 0
     - 302,580 slice cells (53.90%), 178,513 top cells
   * - r53
     - ``1b73fc9``
     - both
     - ``make signoff`` from a clean checkout of the commit with r52's records, then ``signoff run --release`` on both and the hand-off, its check and cases
     - +0.257 slice, +1.073 top
     - 0.000
     - +0.078 slice, +0.015 top
     - --
     - 0
     - SIGNOFF PASS on both, ``signoff.csv`` unchanged; own checks passed; release runs 30 and 31 checks, ``record`` 19 of 19; hand-off check and cases pass; 3,990 s
   * - r54
     - ``1e613e1``
     - both
     - the bench phase ``restart_overflow`` and the model's overflow rule; ``make signoff`` from a clean checkout
     - +0.257 slice, +1.073 top
     - 0.000
     - +0.078 slice, +0.015 top
     - --
     - 0
     - SIGNOFF PASS on both, ``signoff.csv`` unchanged; own checks passed; top mutants 29 of 30; release runs 30 and 31 checks, ``record`` 19 of 19; hand-off check and cases pass; 8,074 s

Records: ``r01_first_synthesis.rst`` (r01, r02), ``r03_placement.rst`` (r03),
``r04_bench_and_mutants.rst`` (r04, r05, r05b), ``r06_slice_routed.rst``
(r06 to r09), ``r10_top_routed.rst`` (r10 to r17), ``r18_boundary_and_grid.rst`` (r18, r19),
``r20_closure_signoff.rst`` (r20, r22), ``r21_repeat.rst`` (r21), ``r23_eco.rst`` (r23) and
``r24_eco_signoff.rst`` (r24), ``r26_clean_signoff.rst`` (r25 to r27), ``r28_power_1p1.rst`` (r28),
``r29_clock_gating.rst`` (r29), ``r30_signoff_1p2.rst`` (r30), ``r31_clean_signoff.rst`` (r31 to
r33), ``r34_hold_cells_1p2.rst`` (r34, with ``r34_port_hold.tcl``, which writes its table of hold
paths), ``r35_hold_cells_fix.rst`` (r35), ``r36_signoff_1p2p1.rst`` (r36), ``r37_clean_signoff.rst`` (r37 to
r39), ``r40_survivor_benches.rst`` (r40), ``r41_trial_130.rst`` (r41, with ``r41_trial_paths.tcl``,
which lists its path groups), ``r42_signoff_1p3.rst`` (r42 to r45), ``r46_eco_lock_rule.rst`` (r46),
``r47_signoff_1p4.rst`` (r47 to r49), ``r50_signoff_1p5.rst`` (r50), ``r51_clean_signoff_1p5.rst``
(r51 to r53) and ``r54_overflow_phase.rst`` (r54). ``signoff.csv`` holds the figures of r52 for both levels of 1.5 (rows ``hsw_slice`` and ``hsw_top``, in place of 1.3's
r42, which are in its commit ``9299482``) and of r47 for both levels of 1.4
(rows ``hsw_slice_eco`` and ``hsw_top_eco``, in place of release 1.1's rows of r24), written by ``signoff run ... --record``, against which
later runs are compared. ``hsw_slice_placed.png`` and ``hsw_top_placed.png`` come from ``make
run-pictures`` of release 1.0's build; ``r20_routed.png`` is ``make routed-picture`` of r20's
build, ``r30_routed.png`` and ``r30_slice_routed.png`` are ``make routed-picture`` of r30's
build, ``r36_routed.png`` and ``r36_slice_routed.png`` of r36's, ``r42_routed.png`` and
``r42_slice_routed.png`` of r42's, ``r50_routed.png`` and ``r50_slice_routed.png`` of r50's, and
``hsw_top_routed.png``, ``r52_routed.png`` and ``r52_slice_routed.png`` of r52's,
each shrunk with ImageMagick; ``r23_eco_region.png`` was made by
the ECO picture target of release 1.1, shrunk the same way, and ``r46_eco_region.png`` by ``make
eco-picture LEVEL=hsw_slice`` of r46's build. ``release_1.3.sha256`` holds the checksums of r43's
clean build of ``9299482``, against which ``make base`` of release 1.4's commits compares. ``release_1.0.sha256`` holds the
checksums of r21's clean build of ``f55c295``, against which ``make base`` of release 1.1's
commits compares.
