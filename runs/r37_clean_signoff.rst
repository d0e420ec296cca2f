r37 to r39: release 1.2.1 from a clean checkout
===============================================

r37: ``make signoff`` once
--------------------------

``make signoff`` ran once on a fresh clone of commit ``f082c55`` with an
empty build folder and an empty ``HOME``, from start to end in 2,753 s
(46 minutes), and ended with::

    SIGNOFF PASS hsw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hsw_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    own checks passed
    make signoff passed

It laid out both levels from the RTL, signed off the slice and the top with
``--record``, and ran every own check on the same build, each with its bad
input, the new hold-buffer count and its two cases among them.

A first attempt, from a clone in a folder beside which the locked limits do
not lie, was stopped after its sign-off runs: sign-off marked its ``lock``
check not applicable there (28 and 29 checks). The run above is from a clone
where the check ran and passed.

Comparison with the committed figures
-------------------------------------

``signoff run --record`` wrote ``runs/signoff.csv`` in the clone, and it came
out byte for byte as committed from r36. The routed DEF, netlist and
parasitics of both levels, the slice's abstract and its slow and fast timing views, and the
hold-cell records beside the DEFs have the same SHA-256 as r36's build.
These reports of the own checks came out the same line for line, apart from
their file names and dates, so every figure of the README's table that they
give repeated:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - report
     - README figure
   * - ``checks/physical/hsw_slice/hold_buffers.rpt``, ``hsw_top/hold_buffers.rpt``
     - hold and delay cells 0.95% and 5.23%
   * - ``checks/physical/hsw_slice/utilization.rpt``, ``hsw_top/channels.rpt``
     - 53.53% routed; 30.66 um
   * - ``checks/physical/shift/top/ir.rpt``
     - 0.1445% on the worst whole path at 1.25 times shift load
   * - ``checks/physical/func/top/density.rpt``, ``shift/top/density.rpt``
     - 42.78% and 12.44% of the DC limit
   * - ``checks/antenna/top/antenna.rpt``
     - 179.14 of 200
   * - ``checks/sta/func_slow/timing.rpt``, ``func_fast/timing.rpt``
     - flat +0.515 ns setup at slow, +0.055 ns hold at fast
   * - ``checks/sta/func_slow/clock_tree.rpt``, ``shift_slow/separation.rpt``
     - insertion 2.170 ns, skew 0.597 ns; shift edges 9.197 ns apart
   * - ``checks/sta/func_slow/boundary.rpt``
     - 64.1% of a capacitance limit
   * - ``checks/clock_gates/hsw_slice.rpt``, ``hsw_top.rpt``
     - the gates' places and arrivals

r38: release run and hand-off
-----------------------------

The machine was restarted after r37, and its build folders were lost, so the
release run could not use r37's build. ``make signoff`` ran once more on a
fresh clone of ``b3fd1b7`` (the same design files as ``f082c55``) with an
empty build folder and an empty ``HOME``, and passed as r37 did::

    SIGNOFF PASS hsw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hsw_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    own checks passed
    make signoff passed

It took 6,970 s, since other runs shared the machine. ``runs/signoff.csv``
came out byte for byte as committed. On that build::

    signoff run signoff/hsw_slice.toml --release -j 8
    SIGNOFF PASS hsw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/hsw_top.toml --release -j 8
    SIGNOFF PASS hsw_top: 31 passed; not applicable: frozen, rebuilt, faults

``record`` passed 19 of 19 items on each level. ``make handoff LEVEL=hsw_top``
wrote both levels' hand-off (24 files in each manifest, ``SOURCE`` naming
``b3fd1b7`` with no local change), and ``make handoff-check`` timed the
handed-off views and constraints against the routed levels in every mode and
corner with the same figures (``handoff-check: PASS``; func at slow +2.093
ns setup, shift at fast +0.035 ns hold). ``make handoff-cases`` saw each of
the hand-off's checks fail on its bad input. The hand-off's own steps ran
synthesis and the slice's views again under their thread count; the
netlist came out the same, so the routed levels were not rebuilt.

r39: CI
-------

``.ci/run`` on a clean clone of ``b3fd1b7`` with an empty ``HOME`` passed in
585 s.
