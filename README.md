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

<img src="runs/hsw_top_placed.png" alt="hsw_top placed: four slices stacked south to north over the top region" width="240">

The slice is routed and signed off: its whole sign-off run on commit
`ceb034c` ends in SIGNOFF PASS (r08), with no metal fill drawn yet. The top is
placed only and is not signed off. Figures below come from the commits that
the runs in `runs/README.rst` name.

| target (specification) | measured | run |
|---|---|---|
| core clock 115 MHz at slow, 5% OCV | slice routed: setup +1.155 ns (sign-off, every mode); top placed: +1.609 ns before the clock tree | r08, r03 |
| hold, also at fast | slice: +0.063 ns at fast, +0.262 ns at slow; top not measured | r08 |
| one word per branch per cycle | `words_per_kcycle` 1000 (goal at least 1000) | r04 |
| slice about 15,000 cells, `LAGS` 32 to 64 | 14,966 cells at `LAGS` = 34 (15,020 in sign-off's count) | r02, r07 |
| top about 11,000 cells of its own | 8,017 | r01 |
| slice utilization 52% | 51.8% at the floorplan, 53.2% placed | r03 |
| outline about 1.5:1, taller than wide | die 1,717.92 x 2,574.18 um, 1.50:1 | r03 |
| channels under 40 um | 30.24 um | r03 |
| chains of at most 250 flops, one group each | slice 13 chains, at most 209; top 9, at most 184 | r03 |
| hold buffers under 8% of cell area | slice 0.69% | r06 |
| insertion at most 4.6 ns, skew 0.7 ns, flat over the block | slice alone: 0.873 ns, skew 0.063 ns; the whole block is not measured | r07 |
| static IR within 2% at 1.25 times load (0.6% inside a slice) | slice: 0.026% on VDD and 0.039% on VSS at the workload's 32.7 mW; top and shift load not run | r07 |
| bench, twelve runs, two simulators | all pass in both | r04 |
| mutants: 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | r05b |
| shift edges at least 6 ns apart; current density under 70% | not measured | |

Closed: the specification, interface and review table (`doc/`), the RTL with
its reference model and bench, the constraints of all three modes at both
levels, the flow through placement at both levels, and the slice through
routing and GDS. Open, with their figures in `signoff/pending` where sign-off
judges them: the top's routing (its placement's congestion estimate
overflows by about 2,200 tracks in the side margins, r03), the top's clock
tree and everything after it, the slice's timing views from its routed
database, density fill in the signed-off GDS (`make fill` draws it apart,
r09), and the project's own scripts for flat timing,
separation, shift and BIST simulation on the final netlist, and top IR.

## Using it

The test command, which CI runs on a clean clone:

    make ci

It runs sign-off's lock, design and bench checks on both levels (and mutants
at the top), the slice's flow through placement with equivalence and the
floorplan and scan check, the top's placement, and sign-off's early constraint
checks on both placed levels; a clean clone took 7 min 43 s.
`make place LEVEL=hsw_slice` and `make place LEVEL=hsw_top` build the levels,
`make final LEVEL=hsw_slice` routes the slice and writes its GDS, `make fill`
adds density fill to a copy of it, `make equiv` and `make check-floorplan`
check a placed level, `make bench-4state` runs the bench in the four-state
simulator, and `make run-pictures` redraws the pictures in `runs/`. A whole
sign-off of the slice is `signoff run signoff/hsw_slice.toml` (about 18 min).

Required tools: the installed `signoff` command, which is the project's
sign-off (only its SIGNOFF PASS signs a level off), the synthesis, layout,
simulation and equivalence tools named in `tools/` (see `tools/README.rst`),
OpenROAD and Verilator, GNU make, Python 3 and ImageMagick for the pictures.
The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Layout of the repository

| folder | holds |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile` | layout flow, one script per stage |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and records |
| `tests/cases/` | inputs that the flow's checks must reject |
