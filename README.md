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

Both levels are signed off. `make signoff`, run once on a clean checkout of
commit `f55c295` (r20), builds both levels to GDS and ends in SIGNOFF PASS on
`hsw_slice` and on `hsw_top`, and the project's own checks pass on the same
build; `signoff/pending` is empty. Two clean builds of that commit are
identical (r21). RTL freeze is declared below. Figures name the runs in
`runs/README.rst`; r20 is `f55c295`.

This is release 1.0 (`doc/release_notes.rst`). Closed: the specification,
interface, review table, integration notes and results (`doc/`), the RTL with
its reference model and bench, the constraints of all three modes at both
levels, the flow from RTL to GDS with its ECO stages, the hand-off views, and
the own checks. Open, and listed in the release notes: four mutants of the top
that no legal stimulus reaches within the bench's time (the r20 record gives
why for each), density fill in the delivered GDS (`make fill` draws it apart
for the slice), nine slice outputs whose top wire exceeds the slice's 0.42 pF
budget (up to 0.491 pF, timed at the real load by the top's sign-off), and
test pattern generation, which has not been run.

| target (specification) | measured | run |
|---|---|---|
| core clock 115 MHz at slow, 5% OCV | slice: setup +0.585 ns; top with the slices' views: +2.140 ns; block flat: +0.408 ns in func and capture, +5.095 ns in shift | r20 |
| hold 50 ps, also at fast | slice +0.079 ns at fast; top +0.044 ns (shift, fast); block flat +0.053 ns at fast, +0.199 ns at slow, in every mode | r20 |
| one word per branch per cycle | `words_per_kcycle` 1000 (goal at least 1000) | r20 |
| slice about 15,000 cells, `LAGS` 32 to 64 | 15,020 at synthesis (`LAGS` = 34), 14,270 logic cells in sign-off's count, 17,404 placed | r20 |
| top of its own (planned 11,000, corrected to 8,017 from the first synthesis, r01); block about 71,000 | top 8,003 at synthesis, 7,462 logic cells, 10,811 placed; block 64,542 logic cells | r20 |
| slice utilization 52% | 51.78% at the floorplan, 53.96% routed (the flow's own bound 52 + 2%) | r20 |
| outline about 1.5:1, taller than wide, within the die-area goals | top 1,758.24 x 2,657.34 um, 1.51:1, 4,672,241 um2 (goal 4,680,000); slice 938,517 um2 (goal 940,000) | r20 |
| channels under 40 um | 30.24 um between slices, 30.66 um between their placed edges | r20 |
| chains of at most 250 flops, one group each | 61 chains: slice 13, at most 209 flops; top 9, at most 190; all shift through at gate level, zero-delay and with SDF at slow and fast | r20 |
| hold buffers under 8% of cell area | slice 0.67%, top 3.40% | r20 |
| insertion at most 4.6 ns, skew 0.7 ns, flat over the block | 1.813 ns and 0.173 ns at slow, 0.787 ns and 0.072 ns at fast | r20 |
| shift edges at least 6 ns apart | 9.469 ns at slow | r20 |
| static IR within 2% at 1.25 times load (0.6% in a slice, 1.0% taps to slices) | sign-off at the workload: slice 0.066% at 32.56 mW, top 0.402% at 140.72 mW; own check at 1.25 times: functional 0.083% in a slice and 0.585% from the taps, shift 0.017% and 0.132% | r20 |
| current density under 70% of the DC limit | 56.29% at functional load (TopVia2 where a north tap's strap meets the margin joins), 12.83% in shift | r20 |
| nets across the slice boundary under 80% of their slew and capacitance limits (own aim) | worst 59.5% of a capacitance limit (`u_slice0/cfg_addr[3]`, own check) | r20 |
| antennas across the slice boundary (own check, strict deck) | worst 178.66 of 200 (Metal4 to TopMetal2), no violation | r20 |
| bench, twelve runs, two simulators; coverage at least 90% | all pass in both; sign-off 99.89% of lines and 99.74% of branches | r20 |
| mutants: 26 of 30, 14 of 20 in control | top 26 of 30 and 20 of 20; slice 30 of 30 and 20 of 20 | r20 |

RTL freeze: the RTL in `rtl/` is frozen from commit `f498fcb`. Its last change
was `0fe3ed5`; no report, review or failing test since has asked for another.

## Using it

The test command, which CI runs on a clean clone:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the
slice's flow through placement (whose stages stop on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an open supply) with
its equivalence proof and the floorplan and scan check, and sign-off's early
constraint and tap checks on the placed slice and on the top's netlist. A
clean clone of `89c46f3` passed it in 7 min 22 s.

`make signoff` is the rest, and runs outside CI: it builds both levels from
RTL to GDS (the slice first, since the top reads its routed views and GDS),
signs off the slice and then the top, whole and recorded in
`runs/signoff.csv`, and runs the own checks (`make own-checks`): coverage,
the bench's `test_mode` rule on a bench that breaks it, gate-level runs of the
routed block without and with its routed delays (`make check-gate`,
`make check-gate-timed`), flat timing with the clock tree, shift separation
and the nets across the slice boundary (`make check-sta`), hold buffers,
utilization, channels, IR at shift load and current density
(`make check-physical`), and antennas across the slice boundary in the top's
GDS (`make check-antenna`). Each own check also runs once on a bad input that
it must reject. On a clean checkout of `f55c295` it took 91 min (r20), and
`signoff run --release` passes on both levels of that build (r22).

`make final gds LEVEL=hsw_top` builds both levels to GDS, and `make final
LEVEL=hsw_slice` the slice alone. `make handoff LEVEL=hsw_top` gathers the
hand-off of both levels in `build/handoff/` (GDS, routed netlist and one with
supply pins, LEF abstract with antenna areas, Liberty at slow, typical and
fast, SPEF of each RC corner, self-contained SDC of every mode and corner,
scan chains and test protocol, and a manifest with checksums and the commit),
and `make handoff-check LEVEL=...` times the delivered files afresh against
the committed constraints. `doc/integration.rst` is the integrator's guide and
`doc/results.rst` gives the results of both modes. `make fill` adds density
fill to a copy of the slice's GDS, `make equiv` and `make check-floorplan`
check a placed level, `make bench-4state` runs the bench in the four-state
simulator, and `make script SCRIPT=... INPUT=...` runs a Tcl script of one's
own on a stage's database.

Required tools: the installed `signoff` command, which is the project's
sign-off (only its SIGNOFF PASS signs a level off), the synthesis, layout,
simulation and equivalence tools named in `tools/` (see `tools/README.rst`),
OpenROAD, Verilator, KLayout, GNU make and Python 3, and ImageMagick for the
pictures in `runs/`. The IHP SG13G2 kit is read from `$PDK_ROOT`.

Sign-off's antenna check reads each level's own routing and does not reach
inside the slice from the top. `make check-antenna` stands in for that: it
runs a strict copy of the kit's antenna deck on the top's merged GDS.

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
