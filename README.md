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

This is release 1.2 (`doc/release_notes.rst`). It cuts the block's
functional power at the workload from 140.75 mW to 96.59 mW (slice: 32.57 to
23.23 mW) by clock gates on the register groups that hold on most cycles, at
the same 115 MHz, with the outline, pins, macro places, power grid and
channels of release 1.1, which chip integration holds. Ports, registers and
the test protocol are those of 1.1. Both levels of 1.2 are signed off:
`signoff run` ends in SIGNOFF PASS on `hsw_slice` and `hsw_top` with
`--record` (r30), the own checks pass on the same build, and
`signoff/pending` is empty. `make signoff` then ran once from a clean
checkout of commit `0d8e2ae` to the same end, with `runs/signoff.csv` and
every figure of the table below repeated (r31), and `signoff run --release`
and the hand-off with its checks passed on that build (r32). Release 1.1 is
commit `74cba32` and release 1.0 commit `f55c295`; each rebuilds from its own
commit. Figures name the runs in `runs/README.rst`.

Open, and listed in the release notes: two mutants of the top and one of the
slice that the fixed bench cannot reach (the top's two are survivors of 1.0,
and an own test catches the slice's), no density fill in the delivered GDS,
and no test pattern generation.

| target (specification) | measured | run |
|---|---|---|
| functional power at the workload 15% below 1.1 (1.2 goal) | slice 23.23 mW (goal at most 27.7, 1.1: 32.57); block 96.59 mW (goal at most 119.6, 1.1: 140.75) | r30 |
| core clock 115 MHz at slow, 5% OCV | slice: setup +0.580 ns; top with the slices' views: +1.734 ns; block flat: +0.457 ns in func, +5.200 ns in shift | r30 |
| hold 50 ps, also at fast | slice +0.082 ns at fast; top +0.058 ns (shift, fast); block flat +0.056 ns at fast, +0.206 ns at slow | r30 |
| clock gates timed in every mode and corner | worst gating check: slice setup +1.186 ns at slow (BIST collar's command gate), hold +0.233 ns at fast; top +5.191 ns and +0.374 ns | r30 |
| one word per branch per cycle | `words_per_kcycle` 1000 (goal at least 1000) | r30 |
| slice about 15,000 cells, `LAGS` 32 to 64 | 14,063 at synthesis (`LAGS` = 34), 13,448 logic cells in sign-off's count | r30 |
| top of its own (planned 11,000, corrected to 8,017 from the first synthesis, r01); block about 71,000 | top 6,043 at synthesis, 5,754 logic cells; block 59,546 logic cells | r30 |
| slice utilization 52% | 50.97% at the floorplan of the fixed outline (the flow's bound 52 +/- 2%) | r29 |
| outline about 1.5:1, taller than wide, within the die-area goals; 1.1's abstract kept | top 1,758.24 x 2,657.34 um, 1.51:1, 4,672,241 um2 (goal 4,680,000); slice 938,517 um2 (goal 940,000); die, pins, macro and slice places and supply wiring equal to 1.1's (`make check-abstract`) | r30 |
| channels under 40 um | 30.24 um between slices, 30.66 um between their placed edges | r30 |
| chains of at most 250 flops, one group each | 61 chains, 12,492 flops: slice 13, at most 209 flops; top 9, at most 190; all shift through at gate level, zero-delay and with SDF at slow and fast, gated flops included, and capture at speed with SDF gives the zero-delay unload | r30 |
| insertion at most 4.6 ns, skew 0.7 ns, flat over the block | 2.100 ns and 0.224 ns at slow, 0.899 ns and 0.091 ns at fast | r30 |
| shift edges at least 6 ns apart | 9.475 ns at slow | r30 |
| SRAM enables held low in scan test (1.1) | no enable pin rises while `test_mode` is 1 in any gate-level run; with the enables freed of `test_mode` all 32 do | r30 |
| shift power before and after | block 32.18 mW (1.1: 31.93), slice 6.88 to 6.97 mW (1.1: 6.82 to 6.88) | r30 |
| hold buffers under 8% of cell area | slice 0.85%, top 5.93% | r30 |
| static IR within 2% at 1.25 times load (0.6% in a slice, 1.0% taps to slices) | sign-off at the workload: slice 0.039% at 23.23 mW, top 0.322% at 96.59 mW; own check at 1.25 times shift load: 0.1433% on the worst whole path (0.1473% in 1.1) | r30 |
| current density under 70% of the DC limit | 42.53% at functional load (TopVia2 at a north tap; 56.30% in 1.1), 12.62% in shift (12.19% in 1.1) | r30 |
| nets across the slice boundary under 80% of their slew and capacitance limits (own aim) | worst 57.3% of a capacitance limit (`u_slice3/cfg_sel`, own check) | r30 |
| antennas across the slice boundary (own check, strict deck) | worst 177.49 of 200 (Metal4 to TopMetal2), no violation | r30 |
| bench, twelve runs, two simulators; coverage at least 90% | all pass; sign-off 99.89% of lines and 99.73% of branches | r30 |
| mutants: 26 of 30, 14 of 20 in control | top 28 of 30 and 20 of 20; slice 29 of 30 and 20 of 20 | r30 |

RTL freeze: the RTL in `rtl/` is frozen from commit `71a1740`, release
1.2's. It changes release 1.1's RTL (commit `84747c9` holds it in the tree)
only by the clock gates, for the reason that the power record r28 gives: in
1.1 every register took a clock edge on every cycle, and the registers'
clock pins drew 12.40 of the slice's 32.57 mW and most of the top's own
10.47 mW, while the groups now gated load new data, or are read, on 0 to 8% of
cycles. The
clock-gating section of `doc/specification.rst` says which registers, which
enable and why the outcome is unchanged.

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
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile` | layout flow, one script per stage, and the hand-off |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and records |
| `checks/` | the project's own checks of the routed block |
| `tests/cases/` | inputs that the flow's and the own checks must reject |
