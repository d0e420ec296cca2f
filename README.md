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

This is release 1.1 (`doc/release_notes.rst`). It holds every SRAM enable
low while `test_mode` is 1, so that a scan test no longer reads and writes the
buffers at random, and it builds the slice's outputs for the 0.55 pF that the
top hangs on them. It was made as an ECO on the routed layout of release 1.0:
ten cells added in each slice, nothing moved, and the top's layout kept as it
was. Both levels of 1.1 are signed off: `signoff run` ends in SIGNOFF PASS on
`hsw_slice_eco` and on `hsw_top_eco` (r24), the own checks pass on the same
build, and `signoff/pending` is empty. `make signoff` then ran once from a
clean checkout of commit `74cba32` to the same end; every row of
`runs/signoff.csv` and every figure of the table below that its record
compares repeated (r26), and `signoff run --release` passed on both levels of
that build (r27). Release 1.0 is commit `f55c295`
(r20), and `make base` rebuilds it from any later commit, since `rtl/`,
`constraints/` and `flow/` still hold 1.0; its DEF and netlists are checked
against `runs/release_1.0.sha256`. Figures name the runs in `runs/README.rst`.

Open, and listed in the release notes: four mutants of the top that no legal
stimulus reaches within the bench's time (the r20 record gives why for each),
density fill in the delivered GDS (`make fill` draws it apart for the slice),
and test pattern generation, which has not been run.

| target (specification) | measured | run |
|---|---|---|
| core clock 115 MHz at slow, 5% OCV | slice: setup +0.407 ns; top with the slices' views: +2.140 ns; block flat: +0.408 ns in func, +5.095 ns in shift | r24 |
| hold 50 ps, also at fast | slice +0.079 ns at fast; top +0.044 ns (shift, fast); block flat +0.053 ns at fast, +0.199 ns at slow | r24 |
| one word per branch per cycle | `words_per_kcycle` 1000 (goal at least 1000) | r24 |
| slice about 15,000 cells, `LAGS` 32 to 64 | 15,028 at synthesis of 1.1 (`LAGS` = 34), 14,274 logic cells in sign-off's count, 17,414 placed | r24 |
| top of its own (planned 11,000, corrected to 8,017 from the first synthesis, r01); block about 71,000 | top 8,003 at synthesis, 7,462 logic cells, 10,811 placed; block 64,558 logic cells | r24 |
| slice utilization 52% | 51.78% at the floorplan, 53.97% routed with the ECO (the flow's own bound 52 + 2%) | r20, r24 |
| outline about 1.5:1, taller than wide, within the die-area goals | top 1,758.24 x 2,657.34 um, 1.51:1, 4,672,241 um2 (goal 4,680,000); slice 938,517 um2 (goal 940,000) | r24 |
| channels under 40 um | 30.24 um between slices, 30.66 um between their placed edges | r24 |
| chains of at most 250 flops, one group each | 61 chains: slice 13, at most 209 flops; top 9, at most 190; all shift through at gate level, zero-delay and with SDF at slow and fast, and capture at speed with SDF gives the zero-delay unload | r24 |
| SRAM enables held low in scan test (1.1) | no enable pin rises while `test_mode` is 1 in any gate-level run; on 1.0 all 32 do | r24 |
| hold buffers under 8% of cell area | slice 0.67%, top 3.40% | r24 |
| insertion at most 4.6 ns, skew 0.7 ns, flat over the block | 1.813 ns and 0.173 ns at slow, 0.787 ns and 0.072 ns at fast | r20, r24 |
| shift edges at least 6 ns apart | 9.469 ns at slow | r24 |
| static IR within 2% at 1.25 times load (0.6% in a slice, 1.0% taps to slices) | sign-off at the workload: slice 0.066% at 32.57 mW, top 0.402% at 140.75 mW; own check at 1.25 times shift load: 0.1473% on the worst whole path (0.1489% in 1.0) | r24 |
| current density under 70% of the DC limit | 56.30% at functional load (TopVia2 at a north tap), 12.19% in shift (12.83% in 1.0) | r24 |
| nets across the slice boundary under 80% of their slew and capacitance limits (own aim) | worst 59.5% of a capacitance limit (`u_slice0/cfg_addr[3]`, own check) | r24 |
| antennas across the slice boundary (own check, strict deck) | worst 178.66 of 200 (Metal4 to TopMetal2), no violation | r24 |
| bench, twelve runs, two simulators; coverage at least 90% | all pass; sign-off 99.89% of lines and 99.74% of branches | r24 |
| mutants: 26 of 30, 14 of 20 in control | top 26 of 30 and 20 of 20; slice 30 of 30 and 20 of 20 | r24 |

RTL freeze: the RTL in `rtl/` is frozen from commit `f498fcb` and is release
1.0's. Release 1.1 changes it once, by `eco/rtl.patch` (commit `71d9ad0`):
the SRAM wrapper takes `test_mode` and gates each macro enable with it, and
the slice connects it. The reason is the limitation that 1.0 listed: in scan
shift and capture the enables followed the shifted data, so the buffers were
read and written at random, `BIST_EN` could change while a port was enabled,
and the buffers' content was lost.

## Using it

The test command, which CI runs on a clean clone:

    make ci

`doc/building.rst` describes the make targets of the flow, the checks and the hand-off.

Required tools: the installed `signoff` command, which is the project's
sign-off (only its SIGNOFF PASS signs a level off), the synthesis, layout,
simulation and equivalence tools named in `tools/` (see `tools/README.rst`),
OpenROAD, Verilator, KLayout, GNU make and Python 3, and ImageMagick for the
pictures in `runs/`, and `patch`. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Layout of the repository

| folder | holds |
|---|---|
| `doc/` | specification, interface, design review, integration notes, results, release notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model, self-checking testbench and gate-level benches |
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile` | layout flow, one script per stage, and the hand-off |
| `eco/` | release 1.1: its patches to the sources, the ECO scripts and their make targets |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and records |
| `checks/` | the project's own checks of the routed block |
| `tests/cases/` | inputs that the flow's and the own checks must reject |
