r29: clock gates in the RTL and the first layouts of release 1.2
================================================================

The RTL of commit ``71a1740`` puts 16 gates in each slice and 21 in the top,
on the groups that r28 showed holding (specification, section Clock gating).
All twelve bench runs pass on it in the two-state simulator. Synthesis keeps
all 16 gates of the slice as instantiated, and the slice's cells come to
237,144 um2 against 244,331 um2 in 1.1, since the gated registers lose their
enable multiplexers.

Own tests of the gates
----------------------

``make check-gating-lockstep`` binds release 1.1's copy of every gated unit
(from commit ``84747c9``) beside the 1.2 unit in each of the twelve bench
runs, fed with the same inputs, and compares outputs on every cycle, the
groups gated on their own load term on every cycle and the narrowed groups on
the cycles in which they are read::

    GATING LOCKSTEP PASS: 12 runs, no mismatch

Its case loads the active configuration one cycle late (``apply`` from a
flop, ``tests/cases/gating_active_apply_late.patch``)::

    GATING MISMATCH u_slice0.u_regs active cycle 28497: 1.2=148700000840 1.1=148ffc000840
    GATING LOCKSTEP FAIL: 28 problems in 12 runs

All twelve runs of the case print ``BENCH PASS`` with no ``BENCH FAIL``: the
sign-off bench does not see this fault, and the lockstep check does (lags,
mixed, resets and switch).

``make check-gating-bist-retest`` runs memory BIST twice through the TAP,
the first time with bit 5 of slice 2's main buffer read data held at 0::

    BIST RETEST run 1: MBIST_STATUS 042 after 10407 cycles
    BIST RETEST run 1: slice 2 u_sram_main failed, the others passed
    BIST RETEST run 2: MBIST_STATUS 002 after 10407 cycles
    BIST RETEST run 2: all eight macros passed
    BIST RETEST PASS

Its case opens the collar's command gate on the registered hold alone
(``tests/cases/gating_collar_hold_only.patch``). No collar takes the clear
or the hold, and the stuck bit is reported as passed::

    BIST RETEST FAIL run 1: slice 2 u_sram_main reported passed, expected failed (clk cycle 10614)
    BIST RETEST FAIL: 17 problems

``make load-duty`` on the 1.2 RTL shows the gated groups changing as they
should: the diversity line on 8.3% of cycles (100% in 1.1), its copies on
5.4% (99.95%), the search stages on 0.17% (5.41%), the collar's captures
never (100%).

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - step
     - what was seen
     - what followed
   * - a
     - The outline was derived from the synthesized area, which would have shrunk the slice's core to 1,644.48 x 532.98 um.
     - The outline of 1.1 is fixed in the flow's settings (core 1,657.44 x 536.76 um, top region of 56 rows). Utilization at the floorplan is 50.97% (1.1: 51.78%), within the flow's bound of 52 +/- 2%.
   * - b
     - First layout of both levels: slice setup +0.419 ns at slow, hold +0.051 ns at fast, skew 0.229 ns; top +1.856 ns and +0.058 ns. ``make check-abstract`` failed: the pin placer had ordered the slice's south and west pins by the new netlist.
     - Every signal pin of both levels is placed from ``flow/hsw_slice_pins.txt`` and ``flow/hsw_top_pins.txt``, written by ``checks/abstract.py`` from r26's DEFs.
   * - c
     - The slice now matched, but the top's slices sat 0.42 um higher: the region's height, given as 211.68 um, rounds up to one more track with the channel than 56 rows of 3.78 um did in 1.1.
     - The region is given as 56 rows.
   * - d
     - ``make check-abstract`` passes on both levels: die, all 194 and 617 pins with order, layer and shape, the macros' and slices' places and the fixed clock buffers, and the supply wiring net by net and layer by layer. Its case, one pin moved by a track, fails.
     - This is the layout that r30 signs off (commit ``15f317e``).

Flow figures of the final layout, on the flow's parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - hsw_slice
     - hsw_top
   * - setup WNS at slow / fast
     - +0.457 / +2.624 ns
     - +1.707 / +3.380 ns
   * - hold WNS at slow / fast
     - +0.240 / +0.055 ns
     - +0.206 / +0.056 ns
   * - router and antenna violations
     - 0 and 0
     - 0 and 0

Clock gates in the tree
-----------------------

``make clock-gates`` lists each gate's place, the registers that it clocks,
their distance from it and the clock's arrival at the gate and at its
registers, at slow in functional mode. The tree builder put each gate within
15 um of its registers' centre, but for the collar's port B capture (63 um)
and command stage (109 um), the second search stage (44 um) and two of the
top's snapshot gates, whose 150 registers each are spread over the top
region (163 and 241 um). Gated and free registers arrive together:

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 20 20 18

   * - level
     - gates
     - registers
     - gated arrival (ns)
     - free arrival (ns)
     - at the gates (ns)
   * - slice
     - 16
     - 1,618
     - 1.033 to 1.118
     - 0.998 to 1.063
     - 0.391 to 0.698
   * - top
     - 21
     - 1,167
     - 1.931 to 2.075
     - 1.952 to 2.043
     - 1.036 to 1.493

Largest fanouts: 296 registers behind each ingress's FIFO gate, 272 behind
the diversity line's, 150 behind each snapshot gate. A gate sees the clock
0.4 to 0.7 ns before its registers in the slice, which its enable pays for
in setup; sign-off times these clock gating checks in r30.

Not checked here: the gates' behaviour in shift and capture is simulated at
gate level in r30's own checks, not in these RTL runs.
