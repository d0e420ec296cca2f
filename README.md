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

The design is placed at both levels; it is not routed and not signed off.
Figures below come from commit `f07d725` unless the run says otherwise.

| target (specification) | measured | run |
|---|---|---|
| core clock 115 MHz at slow, 5% OCV | placed WNS +0.714 ns (slice), +1.609 ns (top), TNS 0, before the clock tree | r03 |
| one word per branch per cycle | `words_per_kcycle` 1000 (goal at least 1000) | r04 |
| slice about 15,000 cells, `LAGS` 32 to 64 | 14,966 cells at `LAGS` = 34 | r02 |
| top about 11,000 cells of its own | 8,017 | r01 |
| slice utilization 52% | 51.8% at the floorplan, 53.2% placed | r03 |
| outline about 1.5:1, taller than wide | die 1,717.92 x 2,574.18 um, 1.50:1 | r03 |
| channels under 40 um | 30.24 um | r03 |
| chains of at most 250 flops, one group each | slice 13 chains, at most 209; top 9, at most 184 | r03 |
| equivalence of the flow's netlist with the RTL | proved for the placed slice | r03 |
| bench, twelve runs, two simulators | all pass in both | r04 |
| mutants: 26 of 30, 14 of 20 in control | 19 of 30, 16 of 20 | r05 |
| insertion at most 4.6 ns, skew 0.7 ns | not measured: no clock tree yet | |
| hold at fast; hold buffers under 8% of area | not measured: no clock tree yet | |
| shift edges at least 6 ns apart | not measured | |
| static IR within 2% at 1.25 times load; current density under 70% | not run | |

Closed: the specification, interface and review table (`doc/`), the RTL and
its reference model and bench, the constraints of all three modes at both
levels, and the flow through placement. Open, with their figures in
`signoff/pending` where sign-off judges them: the main mutant draw, the top's
routing congestion (about 2,200 tracks of overflow in the placement estimate,
r03), and everything from the clock tree on.

## Using it

The test command, which CI runs on a clean clone:

    make ci

It runs sign-off's lock, design and bench checks on both levels, the slice's
flow through placement with equivalence and the floorplan and scan check, the
top's placement, and sign-off's early constraint checks on both placed levels.
`make place LEVEL=hsw_slice` and `make place LEVEL=hsw_top` build the levels,
`make equiv` and `make check-floorplan` check them, `make bench-4state` runs
the bench in the four-state simulator, and `make run-pictures` redraws the
pictures in `runs/`.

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
