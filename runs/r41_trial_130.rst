r41: trial of release 1.2.1 at 7.692 ns
=======================================

The trial asks where release 1.2.1 stands at 130 MHz before anything is
changed for it. Two layouts were timed with the core clock at 7.692 ns in
func and capture, 0.261 ns of setup and 0.05 ns of hold uncertainty, 5% OCV,
scan flops and clock gates in:

- "1.2.1 layout": the routed 1.2.1 build of ``b3fd1b7`` (115 MHz), timed with
  its constraints at 7.692 ns.
- "fresh layout": ``b3fd1b7`` with only the core period of the constraints
  changed to 7.692 ns (the create_clock of clk and every one-period bound,
  seven files), laid out from synthesis to the routed database with 1.2.1's
  floorplan and flow settings, ``THREADS=4``. The stages were told to carry
  a timing miss on (``TIMING_CARRIED="setup hold"``) so that the trial would
  not stop at one; only global routing used it, for 46 ps of hold at fast,
  which the routed stages repaired.

Each was timed by sign-off (``--only slack,clocks``), by the flow's own
reports (global route and final) and by the flat check (``checks/sta``, the
slices as netlists with their parasitics). ``runs/r41_trial_paths.tcl``
lists every setup endpoint within a window of slack at slow, one path each,
grouped by cause, with its cells and its split into cell and wire delay; it
ran in the flow's session on the global-route database and in the flat
session.

The 1.2.1 layout
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - timer
     - worst setup at slow, 7.692 ns
   * - sign-off, slice func
     - -0.391 ns, ``bist_en`` to ``u_sram_div.u_ram/B_BIST_MEN`` (5 endpoints miss)
   * - sign-off, slice capture
     - -0.248 ns, ``u_ingress_div.head_index[1]`` to ``u_align.above[1]``
   * - sign-off, top
     - ``min_period`` of the slice's view at ``u_slice0/clk``, -0.490 ns
   * - flat check, func and capture
     - -0.488 ns, ``u_slice1/u_ingress_div.head_index[1]`` to ``u_slice1/u_align.above[1]``, 39 cells

The 1.2.1 layout was sized for 8.695 ns and misses in two groups: the south
edge inside the slice and the pointer update. The top's own paths pass; its
miss is the slice's view, whose minimum period is the slice's worst internal
path.

The fresh layout
----------------

With nothing but the period changed, every timer passes:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure at 7.692 ns
     - hsw_slice
     - hsw_top
     - block flat
   * - setup at slow, sign-off
     - +0.112 ns
     - +1.406 ns
     - +0.268 ns (flat check)
   * - setup at slow, flow after routing
     - +0.080 ns
     - +1.373 ns
     - --
   * - hold at fast, sign-off
     - +0.078 ns
     - +0.040 ns
     - +0.057 ns (flat check)
   * - hold and delay cells by function (flow)
     - 1.07%
     - 3.67%
     - --

The groups, each with its worst endpoint, its slack in each timer and the
worst of the three:

.. list-table::
   :header-rows: 1
   :widths: 16 24 8 9 9 9 9 16

   * - group
     - worst endpoint
     - cells
     - wire
     - flow (GR / final)
     - sign-off
     - flat
     - worst, fix
   * - port budget, south edge
     - ``bist_en`` to ``u_sram_div.u_ram/B_BIST_MEN``
     - 8 (5 buffers)
     - 0.9%
     - +0.113 / +0.080
     - +0.112
     - over +1.2
     - +0.080; the budget derived anew (S1)
   * - one-cycle pointer update
     - ``u_ingress_div.head_index[2]`` to ``u_align.has_one[0]``
     - 31
     - 0.2%
     - +0.511 / not in the worst 20 (over +0.31)
     - not in the five worst (over +0.309)
     - +0.545
     - over +0.309; none
   * - macro access and setup
     - ``u_sram_div.u_ram/B_DOUT[8]`` to ``u_egress.capture_div[8]``
     - 0
     - 0%
     - +0.250 / +0.267
     - +0.275
     - +0.268
     - +0.250; none (the macro's clock to ``B_DOUT``, about 6.5 ns)
   * - clock-gating enable
     - ``bist_hold`` to ``u_bist_collar.u_gate_command.u_gate/GATE``
     - 2
     - 3.0%
     - +0.568 / over +0.31
     - not in the five worst
     - over +0.6
     - +0.568; none
   * - slice boundary from the top
     - ``dm_data[29]`` to ``u_slice0/dm_data[29]``
     - 3
     - 0.5%
     - +1.673 (at ``dm_data[99]``) / +1.373
     - +1.406
     - over +1.2
     - +1.373; none
   * - flat paths across the boundary
     - none within 1.2 ns of slack
     - --
     - --
     - --
     - --
     - over +1.2
     - none
   * - reset in test mode (flow only)
     - ``test_mode`` to ``u_corr.div_line[48]/RESET_B``
     - 11 (10 buffers)
     - 0.6%
     - +0.252 / +0.255
     - case analysis
     - case analysis
     - +0.252; none

The flow leaves ``test_mode`` free, so it times a recovery path through the
reset bypass that every sign-off mode holds constant. Wire delay is at most
3% of any of these paths: the paths are cells, and the wire is short. The
pointer update shrinks from 39 cells on the 1.2.1 layout to 31 once repair
works to 7.692 ns. The macro read path has no cell, so only the clock's
arrival at the macro against its capture registers could move it, and that
costs the macros' enable setup.

On the macro read path the flat check (+0.268 ns) and sign-off (+0.275 ns)
agree within 0.01 ns, and the flow after routing gives +0.267 ns. On the
pointer update r29 and r30 saw sign-off 0.25 ns above the flow and flat; here
the flow and flat give +0.511 and +0.545 ns, and sign-off lists the group
below its five worst, so each timer leaves it at least 0.3 ns.

Outcome
-------

No group needs the RTL. The south-edge ports of the slice are the only
group that closes without margin, and they close narrowly only because the
slice keeps 4.35 ns, half of 8.695 ns, for the top, which uses far less: no
flat path through those ports has less than 1.2 ns of slack. Release 1.3
therefore takes 1.2.1's RTL and flow settings, the period at 7.692 ns from
the speed grade, and port budgets of the south edge derived from the period
and the top's measured share.

Not run in this trial: the bench, gate-level runs, power, IR, the physical
checks and the rest of sign-off.
