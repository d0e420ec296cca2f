# Starogard-HSW

Starogard-HSW is the hitless space-diversity branch switch of a four-carrier
microwave modem, in IHP SG13G2 at 130 MHz. Each carrier is received by a main
and a diversity demodulator; for every codeword the block forwards the copy
that decoded clean, or else the one with the lower error, and swaps only
between codewords, so the framer sees one stream per carrier with no word lost
or repeated. The top (`hsw_top`) holds four copies of the hardened slice
(`hsw_slice`), the APB register file, the error and switch counters, the TAP,
memory BIST over the eight buffers and the on-chip clock controller for
staggered scan shift and at-speed capture.

<img src="runs/hsw_top_routed.png" alt="hsw_top routed: four slices stacked south to north over the top region" width="240">

This is release 1.3 (`doc/release_notes.rst`), the 130 MHz speed grade: the
core clock at 7.692 ns at the slow corner, on release 1.2.1's RTL, ports,
outline, pins, macro and slice places, power grid and channels, and within
release 1.2's power budget. The period and the top's share of the slices'
south edge are set once, in `constraints/speed_grade.tcl`. Both levels of 1.3
are signed off: `signoff run` ends in SIGNOFF PASS on `hsw_slice` and
`hsw_top` with `--record`, with the goals `period_ns` at most 7.692 and
`power_mw` within the budget (r42), the own checks pass on the same build,
`make signoff` from a clean checkout repeated every figure (r43), `signoff
run --release` passes on both levels and the hand-off passes its check
(r44), and `signoff/pending` is empty. Release 1.3 is commit `9299482`.
Release 1.2.1 (115 MHz, hold buffers counted
by function) is commit `b3fd1b7` (runs r36 to r39), release 1.2 commit
`e7d4a39`, release 1.1 commit `74cba32` and release 1.0 commit `f55c295`;
each rebuilds from its own commit. Figures name the runs in
`runs/README.rst`.

Open, and listed in the release notes: four mutants of the top and the slice
that the fixed bench does not catch and own tests do (r40), one of them a
slice mutant that the bench caught at 115 MHz and misses at 130 MHz; a lock that a
correlation window over a diversity buffer not yet read can give when
diversity comes back (r40); no crosstalk analysis of the clock controller's
mux select; no density fill in the delivered GDS; and no test pattern
generation.

| target (specification) | measured | run |
|---|---|---|
| core clock 130 MHz (7.692 ns) at slow, 5% OCV, setup uncertainty 0.261 ns | slice: setup +0.317 ns (the macro read); top with the slices' views: +1.248 ns (the demodulator inputs); block flat: +0.313 ns in func and capture, +4.418 ns in shift | r42 |
| hold 50 ps, at slow and fast in every mode | slice +0.075 ns at fast; top +0.041 ns (shift, fast); block flat +0.055 ns at fast, +0.202 ns at slow | r42 |
| functional power at the workload within release 1.2's budget, at 130 MHz | slice 26.44 mW (goal at most 27.7; 1.2.1 at 115 MHz: 23.39); block 109.51 mW (goal at most 119.6; 1.2.1: 96.97) | r42 |
| clock gates timed in every mode and corner | top +4.369 ns at slow (the controller's core gate); slice's gating checks above sign-off's five worst paths of each group (+1.069 ns in the flow's timing of the collar's command gate) | r42 |
| south-edge split of the period (3.65 ns in, 2.75 ns out to the top) | top's share flat: 3.254 ns in, 2.394 ns out (`make check-sta-share`) | r42 |
| one word per branch per cycle | `words_per_kcycle` 1000 (goal at least 1000) | r42 |
| slice about 15,000 cells, `LAGS` 32 to 64 | 14,149 at synthesis (`LAGS` = 34), 13,534 logic cells in sign-off's count | r42 |
| top of its own (planned 11,000, corrected to 8,017 from the first synthesis, r01); block about 71,000 | top 6,030 at synthesis, 5,737 logic cells; block 59,873 logic cells | r42 |
| slice utilization 52% | 53.47% routed (flow's bound 52 +/- 2%) | r42 |
| outline about 1.5:1, taller than wide, within the die-area goals; 1.1's abstract kept | top 1,758.24 x 2,657.34 um, 4,672,241 um2 (goal 4,680,000); slice 938,517 um2 (goal 940,000); die, pins, macro and slice places and supply wiring equal to 1.1's (`make check-abstract`) | r42 |
| channels under 40 um | 30.66 um between placed slice edges | r42 |
| chains of at most 250 flops, one group each | 61 chains, at most 209 flops; all shift through at gate level, zero-delay and with SDF at slow and fast, and capture at speed (two pulses at 7.692 ns) with SDF gives the zero-delay unload | r42 |
| insertion at most 4.6 ns, skew 0.7 ns, flat over the block | 2.165 ns and 0.557 ns at slow, 0.935 ns and 0.244 ns at fast | r42 |
| shift edges at least 6 ns apart | 9.337 ns at slow | r42 |
| SRAM enables held low in scan test (1.1) | no enable pin rises while `test_mode` is 1 in any gate-level run | r42 |
| hold buffers under 8% of cell area, by cell function | slice 0.98%, top 5.11% | r42 |
| static IR within 2% at 1.25 times load (0.6% in a slice, 1.0% taps to slices) | sign-off at the workload: slice 0.039% at 26.44 mW, top 0.338% at 109.51 mW; own check at 1.25 times shift load: 0.1420% on the worst whole path | r42 |
| current density under 70% of the DC limit | 48.06% at functional load (TopVia2 at a north tap), 12.77% in shift | r42 |
| nets across the slice boundary under 80% of their slew and capacitance limits (own aim) | worst 62.4% of a capacitance limit (`u_slice2/cfg_wdata[12]`, own check) | r42 |
| antennas across the slice boundary (own check, strict deck) | worst 178.49 of 200, no violation | r42 |
| bench, twelve runs, two simulators; coverage at least 90% | all pass at 7.692 ns; sign-off 99.79% of lines and 99.47% of branches | r42 |
| mutants: 26 of 30, 14 of 20 in control | top 28 of 30 and 20 of 20; slice 28 of 30 and 20 of 20 | r42 |

RTL freeze: the RTL in `rtl/` is frozen from commit `71a1740`, release
1.2's. Release 1.3 changes no RTL: the trial at 7.692 ns (record r41) met
every path group in sign-off, in the flow and flat with 1.2.1's RTL once the
block was laid out for the new period, so the speed grade is a matter of
constraints and layout. Release 1.2.1 changed only the layout. 1.2 changed
release 1.1's RTL (commit `84747c9` holds it in the tree) only by the clock
gates, for the reason that the power record r28 gives: in 1.1 every register
took a clock edge on every cycle, and the registers' clock pins drew 12.40 of
the slice's 32.57 mW and most of the top's own 10.47 mW, while the groups now
gated load new data, or are read, on 0 to 8% of cycles. The clock-gating
section of `doc/specification.rst` says which registers, which enable and why
the outcome is unchanged.

## Using it

The test command, which CI runs on a clean clone:

    make ci

`make signoff` runs outside CI: it lays out both levels of release 1.3 from
the RTL and compares them with the release's checksums, makes release 1.4's
ECO on them, signs off the 1.4 slice and then the 1.4 top, and runs the
project's own checks on that build (`make signoff-1.3` signs off 1.3).
`make handoff LEVEL=hsw_top` gathers the views of release 1.4 for chip
integration.
`doc/building.rst` describes every target of the flow, the checks and the
hand-off.

Required tools: the installed `signoff` command, which is the project's
sign-off (only its SIGNOFF PASS signs a level off), the synthesis, layout,
simulation and equivalence tools named in `tools/` (see `tools/README.rst`),
OpenROAD, Verilator, KLayout, GNU make and Python 3, and ImageMagick for the
pictures in `runs/`, and `patch` for the own checks' bad inputs. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Layout of the repository

| folder | holds |
|---|---|
| `doc/` | specification, interface, design review, integration notes, results, release notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model, self-checking testbench and gate-level benches |
| `constraints/` | SDC by level and mode, and the speed grade's core period |
| `flow/`, `Makefile` | layout flow, one script per stage, and the hand-off |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and records |
| `checks/` | the project's own checks of the routed block |
| `tests/cases/` | inputs that the flow's and the own checks must reject |
