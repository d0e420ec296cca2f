r31 to r33: release 1.2 from a clean checkout
=============================================

r31: ``make signoff`` once
--------------------------

``make signoff`` ran once on a fresh clone of commit ``0d8e2ae`` with an
empty build folder and an empty ``HOME``, from start to end in 3,759 s
(63 minutes), and ended with::

    SIGNOFF PASS hsw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hsw_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    own checks passed
    make signoff passed

It laid out both levels from the RTL, signed off the slice and the top with
``--record``, and ran every own check on the same build, each with its bad
input: coverage, the bench's ``test_mode`` rule, the SRAM rule of scan test,
gate-level shift, capture, BIST, reset and at-speed capture in zero delay and
with SDF at slow and fast, flat timing, shift separation and the boundary
nets, the physical checks, the antennas across the slice boundary, the
abstract against 1.1, the gates' lockstep and BIST retest, the load duty,
the gates' report and the power split.

Comparison with the committed figures
-------------------------------------

``signoff run --record`` wrote ``runs/signoff.csv`` in the clone, and it came
out byte for byte as committed from r30: all 34 rows of ``hsw_slice`` and
``hsw_top`` repeated. The routed DEF, netlist and parasitics of both levels
have the same SHA-256 as r30's build. Every figure of the README's table that
the own checks give repeated:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - README (r30)
     - r31
   * - power, slice / block
     - 23.23 / 96.59 mW
     - 23.230 / 96.585 mW
   * - flat setup at slow, func / shift
     - +0.457 / +5.200 ns
     - +0.457 / +5.200 ns
   * - flat hold at fast / slow
     - +0.056 / +0.206 ns
     - +0.056 / +0.206 ns
   * - insertion and skew, slow / fast
     - 2.100, 0.224 / 0.899, 0.091 ns
     - 2.100, 0.224 / 0.899, 0.091 ns
   * - shift edges apart
     - 9.475 ns
     - 9.475 ns
   * - hold buffers, slice / top
     - 0.85% / 5.93%
     - 0.85% / 5.93%
   * - drop at 1.25 times shift load, worst whole path
     - 0.1433%
     - 0.1433%
   * - current density, functional / shift
     - 42.53% / 12.62%
     - 42.53% / 12.62%
   * - boundary nets, worst
     - 57.3%
     - 57.3%
   * - antennas, worst ratio
     - 177.49 of 200
     - 177.492 of 200
   * - shift power of the block
     - 32.18 mW
     - 32.179 mW
   * - at-speed capture with SDF, unload bits differing
     - 0
     - 0 at slow and fast
   * - SRAM enable rises while ``test_mode`` is 1
     - 0
     - 0

r32: release and hand-off
-------------------------

The clone was brought to ``e289205`` (documents only after ``0d8e2ae``, so
no stage ran again), and on r31's build:

- ``signoff run --release`` on ``hsw_slice``: SIGNOFF PASS, 30 checks
  passed, ``record`` 19 of 19 (each figure within its bar of
  ``runs/signoff.csv``). On ``hsw_top``: SIGNOFF PASS, 31 checks passed, ``record`` 19 of 19.
- ``make handoff LEVEL=hsw_top`` gathered both levels' views in
  ``build/handoff/``, whose ``SOURCE`` names ``e289205`` with no change to
  committed files.
- ``make handoff-check`` timed the delivered files afresh in all nine
  sessions of each level and agreed with the committed constraints
  (``handoff-check: PASS`` on both). With the delivered parasitics the
  slice's worst setup at slow is +0.420 ns and its worst hold at fast
  +0.053 ns; the top's are +1.705 ns and +0.054 ns.
- ``make handoff-cases`` ran each hand-off check once on a bad input, and each
  rejected it (for example ``handoff-check: FAIL, 6 mismatches`` on
  constraints without ``clk``).

r33: CI
-------

``.ci/run`` on a clean clone of ``5b33b0a`` with an empty ``HOME`` passed in
322 s, and again on ``5769715``, after documents only, in 325 s.

``make eco-change-case`` ran the flow's ECO change stage on a copy of the
routed 1.2 slice: the one-buffer change added 1 cell and touched 2 nets, and
the change that moves a routed cell was refused (``ECO CHANGE FAULT: 1 cells
of the routed layout moved or went``).
