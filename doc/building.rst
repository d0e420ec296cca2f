Building Starogard-HSW
======================

The flow lays out one level at a time from the RTL in ``rtl/``: the slice
(``LEVEL=hsw_slice``, the default) and then the top (``LEVEL=hsw_top``), which
reads the routed slice's abstract, timing views and GDS. Each stage starts from
the database of the stage before and writes its own into ``build/LEVEL/``, with
its log in ``logs/`` and its reports in ``reports/``. A stage runs again only
when the content of its inputs or the values of its settings change.

Layout
------

``make final gds LEVEL=hsw_top`` builds the whole block. It lays out the slice
first, writes the slice's views, and then lays out the top on them. The
stages, in order, are listed below, and each can be made on its own.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - target
     - what it makes
   * - ``synth``
     - the synthesized netlist, ``synth.v``
   * - ``floorplan``, ``scan_swap``, ``pdn``
     - the floorplan, the scan flops swapped in, the power grid
   * - ``place_global``, ``scan_stitch``, ``place``
     - global placement, the scan chains stitched, detailed placement and repair (``placed.odb``)
   * - ``cts``, ``route_global``, ``route``
     - the clock tree, global routing, detailed routing (``routed.odb``)
   * - ``eco_change``
     - a functional change on the routed database, when ``ECO_CHANGE_SCRIPT`` names one
   * - ``eco_shift``, ``eco``
     - hold repair in shift and in the flow constraints, antenna repair
   * - ``finish``, ``final``, ``gds``
     - fill cells, the routed DEF, netlist and parasitics, and the merged GDS
   * - ``views``
     - the abstract and the Liberty views of the routed level at slow, typical and fast

The ``eco_change`` stage takes a script of OpenROAD commands for a late change
to the routed level, for example
``make final LEVEL=hsw_slice ECO_CHANGE_SCRIPT=change.tcl``. The stage locks
every existing cell, sources the script, which may add cells and reconnect
pins, places only the new cells and routes only the nets whose pins changed.
It stops if any existing cell moved. The cells added and the nets touched are
listed in ``reports/eco_change.rpt``. Without a script the stage passes the
routed database through unchanged and says so in its log.
``make eco-change-case ECO_CASE_INPUT=build/hsw_slice/routed.odb`` runs the
stage on a copy of a routed slice in ``build/cases/eco_change/``, once with
``tests/cases/eco_change_buffer.tcl`` (one buffer in front of an SRAM enable
pin) and once with a change that moves a cell, which the stage must refuse.

Other targets on a level are ``make fill`` (density fill on a copy of the
GDS), ``make picture`` and ``make routed-picture``, and ``make script
SCRIPT=look.tcl INPUT=build/hsw_top/cts.odb``, which runs a script of one's
own on a stage's database with the level's settings.

Earlier ECOs
------------

Release 1.4 was an ECO on release 1.3's routed slice. Its patches and
scripts (``eco/``, ``signoff/hsw_slice_eco.toml``,
``signoff/hsw_top_eco.toml``, ``designs/*_eco.json`` and
``runs/release_1.3.sha256``) stay in the tree, but no target of this
Makefile includes them and CI does not run them. They run at commit
``3666608`` (release 1.4), where ``make signoff`` builds release 1.3 from its
RTL, compares it with the checksums, makes the ECO and signs off both levels
of 1.4, and where ``make base``, ``eco``, ``eco-equiv-case`` and
``own-checks-eco`` are described in this file. From release 1.5 ``rtl/``
holds the whole RTL and both levels are laid out from it.

Tests and checks
----------------

``make ci`` is the test command, and CI runs it on a clean clone
(``.ci/run``). It runs sign-off's lock, design, bench, coverage and mutant
checks on the top and the lock, design and bench checks on the slice. It then
takes the slice through placement, whose stages stop on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an open
supply, and runs its equivalence proof and the floorplan and scan check. Last
come sign-off's early constraint and tap checks on the placed slice and on the
top's synthesized netlist. CI does not route.

``make signoff`` runs outside CI. It lays out both levels (``make final gds
LEVEL=hsw_top``, which lays out the slice first), signs off the slice and
then the top with ``signoff run --record`` on ``signoff/hsw_slice.toml`` and
``signoff/hsw_top.toml``, and runs the own checks on the same build (``make
own-checks``). Every step runs even after one fails, and the target fails at
the end if any did. Only sign-off's SIGNOFF PASS signs a level off.

``make own-checks`` runs the project's own checks of the routed block, each
also once on a bad input that it must reject:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - checks
   * - ``coverage``
     - line and branch coverage of the RTL by the bench, at least 90%
   * - ``bench-test-mode-case``
     - the bench's ``test_mode`` rule, on a bench that breaks it
   * - ``bench-sram-idle``
     - the SRAM enables held idle in scan test, on the RTL and on a copy whose SRAM wrapper does not gate them
   * - ``check-gate``, ``check-gate-timed``
     - gate-level shift, capture, at-speed capture, BIST and reset runs of the routed block, in zero delay and with routed delays at slow and fast
   * - ``gate-activity``
     - the shift activity that the IR check reads
   * - ``check-sta``
     - flat timing of the block with the clock tree, shift edge separation, the nets across the slice boundary and the top's share of the slices' south-edge budgets
   * - ``check-period``, ``check-period-case``
     - the core clock period of every mode of both levels and the slice's south-edge shares against the speed grade, on a copy graded at another period with one bound left at the committed one and the slice's sign-off input budget and capture output delay 0.01 ns off the shares
   * - ``check-physical``
     - hold buffers by function (every delay cell, and every cell that the flow's hold repairs recorded beside the final DEF), utilization, channels, IR drop at shift load and current density, with sign-off's power of each level as the functional load
   * - ``check-antenna``, ``check-antenna-case``
     - antennas across the slice boundary in the top's merged GDS, under a strict copy of the kit's deck
   * - ``check-abstract``
     - both routed levels against release 1.1's abstract: outline, every pin with its order, layer and shape, the places of the macros, slices and fixed clock buffers, and the supply wiring
   * - ``check-gating-lockstep``, ``check-gating-lockstep-case``
     - every gated unit beside release 1.1's copy in all twelve bench runs, outputs and gated registers compared
   * - ``check-gating-bist-retest``, ``check-gating-bist-retest-case``
     - memory BIST twice, the first run with a stuck read bit, the second clean
   * - ``load-duty``
     - how often each register group loads new data in the workload run
   * - ``clock-gates LEVEL=...``
     - each clock gate's place, fanout and clock arrival beside the free registers (a report; it fails only on a gate without registers or a level without gates)
   * - ``power-split POWER_SPLIT_RUN=...``
     - a sign-off power run by class, unit and register group (a report; its case is a table with a short row)
   * - ``check-survivors``, ``check-survivors-case``
     - own benches for mutants of the top that sign-off's draws left alive (since r54 sign-off's bench also catches the selector's ``codeword_read`` mutant), on the RTL and on a copy with each mutant

``make check-survivors`` runs three benches in the four-state simulator. One
drives a single ingress unit, first under the demodulator input rules and
then with codewords of 16 words, which the rules exclude but which the
frame-start overwrite compare needs to show. The other drives ``hsw_top`` through its ports within the rules: a core reset, then
diversity lost for two frames and back at a frame start, a snapshot of every
slice's status after each of three frame starts, and main's failing codeword
in the next frame, which the framer must get from diversity.
``make check-survivors-case`` runs each bench on a copy of ``rtl/`` with its
mutant patched in from ``tests/cases/`` and requires the failures that the
mutant gives. With ``SURVIVORS_EGRESS_ARGS=+inverted`` the second bench fails
on the RTL as well (release notes, found after release 1.2.1).

The third bench, ``checks/survivor_select.sv``, also drives ``hsw_top``
through its ports within the rules. It loses diversity at a frame start and
main two frames later, so the slice must wait for a restart. On carriers 0
and 2 main's output rests between codewords when it stops, and on 1 and 3 it
rests 72 words into a codeword, which must then go out whole. Two frames
later main comes back on carriers 0 and 1 and diversity on 2 and 3. Every
framer word is checked, and the first codeword after the stop must be the
returning branch's frame start, with the switch to diversity counted. Its
mutant, the wait for a restart that is never set again, sends main's old
codewords on carriers 0 and 1 and nothing on 2 and 3.

``make check-sta`` times the routed block flat, each slice read as its own
netlist and parasitics, in one session per mode and corner. Since the slice
is signed off alone against its port budgets, the top's side of the south
edge is measured here (``check-sta-share``, func mode at slow). For every
south-edge pin of each slice we take the worst setup path through the pin and
count from the slice's reference, the mean clock arrival at its registers,
midway between early and late. An input's share is the late arrival at the
slice's first cell less the reference, and an output's share is the reference
plus one core period less the required time at the slice's last cell. Each
share must stay within the slice's budget for that edge, and a pin without a
timed path fails the check, except the outputs that the top leaves open
(``st_ready``), which must have no load.

Sign-off's antenna check reads each level's own routing and does not reach
inside the slice from the top, so ``make check-antenna`` stands in for it.
``make equiv`` and ``make check-floorplan`` check a placed level, and
``make bench-4state`` runs every bench run in the four-state simulator.

The core clock period is set once, in ``constraints/speed_grade.tcl``, which
every mode's constraints of both levels source and from which the Makefile
takes the benches' period. ``make check-period`` reads each mode's constraints
in the timer and judges what the timer writes back out: every clock on ``clk``
and every clock generated from it must have the grade's period, and every
``set_max_delay`` must be one core period unless the check's table lists it as
another bound with its reason. The design files, the test protocols and the
benches' periods must match the grade too. The grade's south-edge shares must
be the maximum delay of every south-edge port in the slice's func, capture
and flow modes (in flow also of the scan ports and test controls), and the
south-edge entry of ``signoff/hsw_slice.toml``, which cannot read the grade,
must repeat them. The slice's shift mode is left out, since its ``clk``
carries the test clock.

Hand-off
--------

``make handoff LEVEL=hsw_top`` gathers the hand-off of both levels in
``build/handoff/``: GDS, the routed netlist and one with supply pins, the LEF
abstract with antenna areas, Liberty at slow, typical and fast, SPEF of each
RC corner, self-contained SDC of every mode and corner, the scan chains and
test protocol, and a manifest with checksums and the commit.
``make handoff-check LEVEL=...`` times the delivered files afresh against the
committed constraints, and ``make handoff-cases`` runs each hand-off check
once on a bad input. ``doc/integration.rst`` describes the views.

Earlier releases
----------------

Releases 1.0 and 1.1 are rebuilt from their own commits, ``f55c295`` and
``74cba32``, and release 1.4 from ``3666608``, with the targets that those
commits hold.
