# Starogard-HSW

Starogard-HSW is the hitless space-diversity branch switch of a four-carrier
microwave modem, in IHP SG13G2 at 115 MHz. Each carrier is received by a main
and a diversity demodulator; for every codeword the block forwards the copy
that decoded clean, or else the one with the lower error, and swaps only
between codewords, so the framer sees one stream per carrier with no word lost
or repeated. The top (`hsw_top`) holds four copies of the hardened slice
(`hsw_slice`), the APB register file, the error and switch counters, the TAP,
memory BIST over the eight buffers and the on-chip clock controller for
staggered scan shift and at-speed capture.

<img src="runs/hsw_top_routed.png" alt="hsw_top routed: four slices stacked south to north over the top region" width="240">

This is release 1.2.1 (`doc/release_notes.rst`). It keeps release 1.2's
RTL, ports, outline, pins, macro places, power grid and channels, and meets
the specification's limit on hold buffers, which releases 1.0 to 1.2 counted
by cell name only: counted by function (every delay cell, and every cell that
a hold repair of the flow inserted or turned into a delay cell), the top of
1.2 held 8.64% of its cell area (r34) and holds 5.23% in 1.2.1 (r36). The
clock controller's mux for each slice now stands in front of its slice, the
slices clock their demodulator input registers on an early branch of their
tree, and the demodulator inputs take plain port buffers (r35). Both levels
of 1.2.1 are signed off: `signoff run` ends in SIGNOFF PASS on `hsw_slice`
and `hsw_top` with `--record` (r36), the own checks pass on the same build,
and `signoff/pending` is empty. Release 1.2 (power recovered by clock gating)
is commit `e7d4a39`, with figures from r30 and r31, release 1.1 is commit
`74cba32` and release 1.0 commit `f55c295`; each rebuilds from its own
commit. Figures name the runs in `runs/README.rst`.

Open, and listed in the release notes: two mutants of the top and one of the
slice that the fixed bench does not catch (own tests catch all three, r40 for
the top's), a lock that a correlation window over a diversity buffer not yet
read can give when diversity comes back (r40), no crosstalk analysis of the
clock controller's mux select, no density fill in the delivered GDS, and no
test pattern generation.

| target (specification) | measured | run |
|---|---|---|
| functional power at the workload 15% below 1.1 (1.2 goal, kept) | slice 23.39 mW (goal at most 27.7, 1.1: 32.57); block 96.97 mW (goal at most 119.6, 1.1: 140.75) | r36 |
| core clock 115 MHz at slow, 5% OCV | slice: setup +0.612 ns; top with the slices' views: +2.123 ns (the demodulator inputs, +1.734 in 1.2); block flat: +0.515 ns in func, +4.647 ns in shift | r36 |
| hold 50 ps, also at fast | slice +0.047 ns at fast; top +0.036 ns (shift, fast); block flat +0.055 ns at fast, +0.202 ns at slow | r36 |
| clock gates timed in every mode and corner | worst gating check in sign-off's setup reports: slice +1.102 ns at slow (BIST collar's command gate, capture), top +5.414 ns (shift) | r36 |
| one word per branch per cycle | `words_per_kcycle` 1000 (goal at least 1000) | r36 |
| slice about 15,000 cells, `LAGS` 32 to 64 | 14,063 at synthesis (`LAGS` = 34), 13,448 logic cells in sign-off's count | r36 |
| top of its own (planned 11,000, corrected to 8,017 from the first synthesis, r01); block about 71,000 | top 6,020 at synthesis, 5,723 logic cells; block 59,515 logic cells | r36 |
| slice utilization 52% | 50.97% at the floorplan of the fixed outline (the flow's bound 52 +/- 2%), 53.53% routed | r29, r36 |
| outline about 1.5:1, taller than wide, within the die-area goals; 1.1's abstract kept | top 1,758.24 x 2,657.34 um, 1.51:1, 4,672,241 um2 (goal 4,680,000); slice 938,517 um2 (goal 940,000); die, pins, macro and slice places and supply wiring equal to 1.1's (`make check-abstract`) | r36 |
| channels under 40 um | 30.24 um between slices, 30.66 um between their placed edges | r36 |
| chains of at most 250 flops, one group each | 61 chains, 12,492 flops: slice 13, at most 209 flops; top 9, at most 190; all shift through at gate level, zero-delay and with SDF at slow and fast, gated flops included, and capture at speed with SDF gives the zero-delay unload | r36 |
| insertion at most 4.6 ns, skew 0.7 ns, flat over the block | 2.170 ns and 0.597 ns at slow, 0.921 ns and 0.240 ns at fast | r36 |
| shift edges at least 6 ns apart | 9.197 ns at slow | r36 |
| SRAM enables held low in scan test (1.1) | no enable pin rises while `test_mode` is 1 in any gate-level run; with the enables freed of `test_mode` all 32 do | r36 |
| shift power before and after | block 32.22 mW (1.2: 32.18), slice 6.91 to 7.00 mW | r36 |
| hold buffers under 8% of cell area, by cell function | slice 0.95%, top 5.23% (1.2 by the same count: 0.97% and 8.64%) | r36 |
| static IR within 2% at 1.25 times load (0.6% in a slice, 1.0% taps to slices) | sign-off at the workload: slice 0.039% at 23.39 mW, top 0.306% at 96.97 mW; own check at 1.25 times shift load: 0.1445% on the worst whole path (0.1433% in 1.2) | r36 |
| current density under 70% of the DC limit | 42.78% at functional load (TopVia2 at a north tap), 12.44% in shift | r36 |
| nets across the slice boundary under 80% of their slew and capacitance limits (own aim) | worst 64.1% of a capacitance limit (`u_slice1/scan_in[4]`, own check) | r36 |
| antennas across the slice boundary (own check, strict deck) | worst 179.14 of 200, no violation | r36 |
| bench, twelve runs, two simulators; coverage at least 90% | all pass; sign-off 99.89% of lines and 99.73% of branches | r36 |
| mutants: 26 of 30, 14 of 20 in control | top 28 of 30 and 20 of 20; slice 29 of 30 and 20 of 20 | r36 |

RTL freeze: the RTL in `rtl/` is frozen from commit `71a1740`, release
1.2's, and release 1.2.1 changes only the layout. 1.2 changed release 1.1's
RTL (commit `84747c9` holds it in the tree) only by the clock gates, for the
reason that the power record r28 gives: in 1.1 every register took a clock
edge on every cycle, and the registers' clock pins drew 12.40 of the slice's
32.57 mW and most of the top's own 10.47 mW, while the groups now gated load
new data, or are read, on 0 to 8% of cycles. The clock-gating section of
`doc/specification.rst` says which registers, which enable and why the
outcome is unchanged.

## Using it

The test command, which CI runs on a clean clone:

    make ci

`make signoff` runs outside CI: it lays out both levels from the RTL, signs
off the slice and then the top, and runs the project's own checks.
`make handoff LEVEL=hsw_top` gathers the views for chip integration.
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
