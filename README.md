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

This is release 1.4 (`doc/release_notes.rst`), which corrects the lock rule:
a branch locks only on a header window of words that both branches
delivered, with no outage between the window's frame start and the one that
applies it (`doc/specification.rst`, section Clean measurements). It is a
functional ECO on release 1.3's signed-off slice layout at 130 MHz, with 1.3's
outline, pins, abstract, top layout and targets kept. `rtl/`, `tb/`,
`model/`, `constraints/` and `flow/` still build release 1.3; the 1.4
changes are the patches and the ECO script in `eco/`. Release 1.4 is commit
`3666608`. `make signoff` from a clean checkout of it passed (r49): SIGNOFF
PASS on `hsw_slice_eco` and `hsw_top_eco` with `--record`, with the goals
`period_ns` at most 7.692 and `power_mw` within the budget and every figure
as recorded in r47, and the own checks on the same build. On that build
`signoff run --release` passes on both levels and the hand-off passes its
check. `signoff/pending` is empty.

Release 1.3 (the 130 MHz speed grade) is commit `9299482` (runs r42 to r45),
release 1.2.1 commit `b3fd1b7`, release 1.2 commit `e7d4a39`, release 1.1
commit `74cba32` and release 1.0 commit `f55c295`; each rebuilds from its own
commit. Figures name the runs in `runs/README.rst`.

Open, and listed in the release notes: three
mutants that sign-off's draws leave alive and own benches catch (the top's
ingress overwrite compare and egress read mask in `u_slice2`, the slice's
BIST fail flag); no bench run of a branch that returns between a switch away
from it and the next frame start; no crosstalk analysis of the clock
controller's mux select; no density fill in the delivered GDS; and no test
pattern generation.

| target (specification) | measured | run |
|---|---|---|
| a branch locks only on a window of words that both branches delivered, with no outage between its frame start and the one that applies it | bench run `rule` (start-up, windows over zeros and over dry buffers, returns) fails on 1.3's RTL and passes on 1.4's; the egress bench with headers that agree with 0 fails on 1.3 and passes on 1.4 | r47 |
| ECO on 1.3's routed slice with every other 1.3 cell unmoved, top layout kept | 81 cells added (15 scan flops), 2 dead gates removed; sign-off's frozen check passes on both levels; ECO'd slice equal to the 1.4 RTL (eqcheck) | r46, r47 |
| core clock 130 MHz (7.692 ns) at slow, 5% OCV, setup uncertainty 0.261 ns | slice: setup +0.314 ns (the macro read); top with the slices' views: +1.248 ns; block flat: +0.310 ns in func and capture, +4.418 ns in shift | r47 |
| hold 50 ps, at slow and fast in every mode | slice +0.072 ns at fast; top +0.040 ns (shift, fast); block flat +0.055 ns at fast, +0.202 ns at slow | r47 |
| functional power at the workload within release 1.2's budget, at 130 MHz | slice 25.36 mW (goal at most 27.7); block 105.16 mW (goal at most 119.6) | r47 |
| south-edge split of the period (3.65 ns in, 2.75 ns out to the top) | top's share flat: 3.251 ns in, 2.397 ns out | r47 |
| one word per branch per cycle, pointer update in one cycle, five cycles to the framer | `words_per_kcycle` 1000; the RTL change is off the pointer update, and the egress keeps its four stages | r47 |
| slice about 15,000 cells, `LAGS` 32 to 64 | 14,188 at synthesis of the 1.4 RTL (`LAGS` = 34), 13,587 logic cells in sign-off's count | r47 |
| outline, pins and abstract of 1.3 (about 1.5:1, slice utilization 52%, channels under 40 um) | unchanged (`make check-abstract`); slice 53.63% routed; 30.66 um channels | r47 |
| chains of at most 250 flops, one group each | 61 chains, at most 217 flops; all shift through at gate level, zero-delay and with SDF at slow and fast, and capture at speed gives the zero-delay unload | r47 |
| insertion at most 4.6 ns, skew 0.7 ns, flat over the block | 2.227 ns and 0.618 ns at slow, 0.952 ns and 0.261 ns at fast | r47 |
| shift edges at least 6 ns apart | 9.337 ns at slow | r47 |
| hold buffers under 8% of cell area, by cell function | slice 0.97%, top 5.11% | r47 |
| static IR within 2% at 1.25 times load (0.6% in a slice, 1.0% taps to slices) | sign-off at the workload: slice 0.037%, top 0.325%; own check at 1.25 times shift load: 0.1442% on the worst whole path | r47 |
| current density under 70% of the DC limit | 46.26% at functional load (TopVia2 at a north tap), 12.83% in shift | r47 |
| antennas across the slice boundary (own check, strict deck) | worst 178.49 of 200, no violation | r47 |
| bench, twelve runs; coverage at least 90% | all pass at 7.692 ns; top 99.897% of lines, 99.746% of branches | r47 |
| mutants: 26 of 30, 14 of 20 in control | top 28 of 30 and 20 of 20; slice 29 of 30 and 20 of 20 (bench of `095dd4b`) | r47 |

RTL freeze: the RTL in `rtl/` is frozen from commit `71a1740`, release
1.2's, and builds release 1.3. Release 1.4 changes it only by
`eco/rtl.patch` (the lock rule, 15 flops and their logic in the correlator
and the read side, no port), which `make eco-sources` applies to a copy, and
the layout follows by the ECO script on 1.3's routed slice (r46). Release
1.3 changed no RTL: the trial at 7.692 ns (record r41) met every path group
once the block was laid out for the new period. 1.2 changed release 1.1's
RTL only by the clock gates (power record r28); the clock-gating section of
`doc/specification.rst` says which registers, which enable and why the
outcome is unchanged.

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
