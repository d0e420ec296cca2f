r46: the ECO of release 1.4 on the routed 1.3 slice
===================================================

Release 1.4 changes the lock rule (specification, section Clean measurements)
by ``eco/rtl.patch``, and we made the change as an ECO on release 1.3's
signed-off slice. ``rtl/``, ``constraints/`` and ``flow/`` still build 1.3,
and ``make base`` rebuilt both 1.3 levels and passed ``make base-check``
against ``runs/release_1.3.sha256`` (the final DEF and netlists of r43's clean
build) after the flow's change stage had run again with its new script:

::

   hsw_slice/final.def: OK
   hsw_slice/final.v: OK
   hsw_top/final.def: OK
   hsw_top/final.v: OK

Deriving the change
-------------------

No tool computes a functional patch, so ``eco/derive_change.py`` compares
the routed 1.3 slice's netlist with the synthesis of the 1.4 RTL. It
simulates both with the same random values on every register output, macro
output and input port, with ``scan_en`` at 0, and takes a net of the new
synthesis from the layout wherever the layout has a net with the same
values. The gates behind the other nets are copied, for each register that
is new or whose next state differs. The first version drew independent
random values and paired a net of the layout that differed from the new one
only when two registers held equal values, which random values almost never
show; the proof then failed on ``u_align.outage``. The values are now drawn in segments, some biased
and some in which every source mostly shares one value, and the proof passes.

::

   registers added: 15, changed: 1, gates copied: 63, buffers: 1
     added   u_align.outage, running_before[0..1]
     added   u_corr.div_kept, main_kept, main_before[0..4], main_run[0..4]
     changed u_align.meas_peak_ok

The change touches ``u_align.meas_peak_ok``'s data pin, where the peak
compare was already registered, and nothing on the one-cycle pointer update.

The change stage
----------------

``eco/lock_clean.tcl`` runs in the flow's own change stage
(``flow/eco_change.tcl``) on 1.3's ``final.odb``. The stage now takes a
finished database: it removes the fill cells first, and the finish stage
places them again. Every 1.3 cell is locked while the new cells are placed at
the middle of their placed pins and legalized. The new flops are scan flops
(``sg13g2_sdfrbpq_1``), each stitched into the chain of its nearest flop
behind that flop. Each takes the reset and scan enable of a nearby flop whose
net has room under the fanout limit of 8.

Every clock leaf near the new flops already drove 8 sinks, so two leaf
buffers were added, copies of the nearest leaf's buffer on the same branch.
``eco_lock_clock_0`` is a ``sg13g2_buf_4`` on the free tree and clocks eight
flops. ``eco_lock_clock_1`` is a ``sg13g2_inv_4`` on the gated tree of the
diversity line (``u_gate_div_line``) and clocks the other seven. Two gates of
the old next-state logic of ``meas_peak_ok`` went dead and were removed. The
first run also put eight new loads on one existing net and one more load on
each of several full reset and scan-enable nets. The flow's fanout check
stopped it, so the gate list now buffers such a net and the new flops pick a
net with room.

::

   cells added: 81 (63 gates, 15 scan flops, 1 buffer, 2 clock leaf buffers)
   cells removed: 2 (u_align._1727_, u_align._1728_)
   nets touched: 145
   router: 0 violations, 0 antenna violations

The chains grew to 211, 210, 213 and 217 flops (chains 3, 4, 8 and 9), under
the limit of 250. The region of the ECO, with only the rerouted wires drawn, is
``r46_eco_region.png``.

Results before and after
------------------------

Flow timing on extracted wires (``final_timing.rpt``) and sign-off's figures
of the ECO'd slice (r47, ``signoff run --record`` on the same build):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.3 (r42)
     - 1.4 ECO
   * - flow setup / hold, slow (ns)
     - +0.312 / +0.228
     - +0.309 / +0.229
   * - sign-off setup, slow (ns)
     - +0.317
     - @SETUP@
   * - sign-off hold, fast (ns)
     - +0.075
     - @HOLD@
   * - sign-off clock skew (ns)
     - 0.557
     - @SKEW@
   * - cell area (um2)
     - 298,688
     - 300,185
   * - hold and delay cells, by function
     - 0.98%
     - 0.97%
   * - utilization
     - 53.47%
     - @UTIL@

The flow's clock report shows the latest flop at 1.175 ns, one of the new
flops on ``eco_lock_clock_0``, against 1.114 ns in 1.3, and its skew at 0.594
ns; sign-off's skew is under the 0.7 ns limit.

The first ECO of this run was made for an RTL that held a stopped flag of
the selected branch until the next frame start (``selected_stopped``). Read
against the specification, that flag could void the window after a switch
away from a stopped branch (review row E8), so the RTL now takes the rising
edge of the selected branch's running flag (``running_before``), and the ECO
was made again from the same 1.3 database. That first ECO gave +0.244 ns of
flow setup, on the path through the flag.

Equivalence
-----------

``make eco-equiv LEVEL=hsw_slice`` proves the ECO'd slice's netlist, with
the scan outputs taken off, equal to the 1.4 RTL with ``scan_en`` held at 0:
``Verdict: EQUIVALENT (exit 0)``. ``make eco-equiv-case`` swaps the two data
inputs of the gate in front of ``meas_peak_ok`` in a copy of the gate list,
runs the change stage on it, and the same proof gives ``Verdict:
NOT-EQUIVALENT (exit 1)``. The case's first version changed a NOR in the
``main_run`` counter into a NAND, which differs only in counter states that
the design never reaches, and the checker answered ``INCONCLUSIVE (exit 2)``;
that version was dropped because it showed no difference.

Sign-off's ``frozen`` check passes against 1.3's DEF with the new flops, the
two leaf buffers and the two removed gates excepted by name
(``signoff/hsw_slice_eco.toml``). Its early run also passed every timing,
layout, DRC and LVS check of the ECO'd slice.
