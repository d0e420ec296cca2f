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
