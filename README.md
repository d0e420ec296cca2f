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

Both levels are routed to GDS. The slice's whole sign-off run on commit
`d2e0f3d` ends in SIGNOFF PASS (r13), on the slice that the top holds. The
top's whole sign-off run on commit `f498fcb` (r16) passes 29 of its 30 checks,
DRC, LVS, every mode's timing and the IR drop with the six taps among them,
and fails `electrical` on two slice output pins over their capacitance limit,
which `signoff/pending` lists. RTL freeze is declared below. Figures come from
the commits that the runs in `runs/README.rst` name.

| target (specification) | measured | run |
|---|---|---|
| core clock 115 MHz at slow, 5% OCV | slice: setup +1.092 ns; top with the slices' views: +0.922 ns; block flat: +0.814 ns in func and capture, +3.290 ns in shift | r13, r16, r17 |
| hold, also at fast | slice +0.080 ns at fast; top +0.065 ns; block flat +0.061 ns at fast, +0.232 ns at slow, in every mode | r13, r16, r17 |
| one word per branch per cycle | `words_per_kcycle` 1000 (goal at least 1000) | r04, r16 |
| slice about 15,000 cells, `LAGS` 32 to 64 | 14,966 at synthesis (`LAGS` = 34), 14,274 logic cells in sign-off's count, 17,373 placed | r02, r13 |
| top about 11,000 cells of its own; block about 71,000 | top 7,458 logic cells, 10,975 placed; block 64,554 logic cells, 80,467 placed with tree, repair and hold buffers | r16 |
| slice utilization 52% | 51.8% at the floorplan, 53.96% routed (the flow's limit 52 + 2%) | r03, r17 |
| outline about 1.5:1, taller than wide | die 1,758.24 x 2,657.34 um, 1.51:1 | r10 |
| channels under 40 um | 30.24 um between slices (30.66 um between their placed edges) | r10, r17 |
| chains of at most 250 flops, one group each | slice 13 chains, at most 209; top 9, at most 190; all 61 shift through at gate level | r12, r17 |
| hold buffers under 8% of cell area | slice 0.66%, top 5.05% | r17 |
| insertion at most 4.6 ns, skew 0.7 ns, flat over the block | 2.244 ns and 0.501 ns at slow, 0.957 ns and 0.172 ns at fast | r17 |
| shift edges at least 6 ns apart | 9.246 ns at slow, 9.646 ns at fast | r17 |
| static IR within 2% at 1.25 times load (0.6% in a slice, 1.0% taps to slices) | functional load: slice 0.0495%, top 0.453% at 141.22 mW; 1.25 times shift power: 0.0129% in a slice, 0.1585% from the taps | r13, r16, r17 |
| current density under 70% of the DC limit | functional load 67.52% (a VSS Metal1 rail beside the south tap's strap), shift load 17.33% | r17 |
| bench, twelve runs, two simulators; coverage at least 90% | all pass in both; lines 921 of 921, branches 380 of 380 | r04, r12 |
| mutants: 26 of 30, 14 of 20 in control | top 26 of 30 and 20 of 20; slice 29 of 30 and 18 of 20 | r13, r16 |

Closed: the specification, interface and review table (`doc/`), the RTL with
its reference model and bench, the constraints of all three modes at both
levels, the flow from RTL to GDS at both levels, and the project's own checks
of the routed block (gate-level shift, capture, BIST and reset; flat timing,
clock tree and shift separation; coverage; hold buffers, utilization,
channels, IR at shift load and current density). Open: the top's
`electrical` miss in `signoff/pending` (r16), density fill in the signed-off
GDS (`make fill` draws it apart for the slice, r09), and the mutants that no
test catches yet (`runs/` r04 and r13).

RTL freeze: the RTL in `rtl/` is frozen from commit `f498fcb`. Its last change
was `0fe3ed5`; the layout, sign-off and own-check results of this round asked
for none. From here an RTL change needs a reason from a report, a review or a
failing test, and the run record names it.

## Using it

The test command, which CI runs on a clean clone:

    make ci

It runs sign-off's lock, design and bench checks on both levels (and mutants
at the top), the slice's flow through placement with equivalence and the
floorplan and scan check, both levels to GDS, sign-off's early constraint and
tap checks on both placed levels, each level's power run, and the project's
own checks (`make own-checks`). A clean clone of commit `f498fcb`, with the top's IR case
of `e6d22e7`, took 50 min 34 s while other runs shared the machine.

`make final gds LEVEL=hsw_top` builds both levels from RTL to GDS (the slice
first, since the top reads its routed views and GDS), and `make final
LEVEL=hsw_slice` the slice alone. `make signoff` rebuilds both levels, signs
off the slice and then the top, whole, and runs the own checks; a whole run
takes about 20 min for the slice and longer for the top, whose DRC decks take
most of it. The own checks are `make coverage`, `make check-gate`,
`make check-sta`, `make check-physical` (after `make gate-activity`), each of
which also runs on a bad input that it must reject. `make handoff
LEVEL=...` gathers a routed level's GDS, DEF, netlist, parasitics and each
mode's constraints (which source sign-off's `/opt/signoff/sdc.tcl` for their
port budgets), and for the slice its abstract and timing views, in
`build/handoff/LEVEL`. `make fill` adds density
fill to a copy of the slice's GDS, `make equiv` and `make check-floorplan`
check a placed level, `make bench-4state` runs the bench in the four-state
simulator, `make script SCRIPT=... INPUT=...` runs a Tcl script of one's own
on a stage's database, and `make run-pictures` redraws the placed pictures in
`runs/`.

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
| `model/`, `tb/` | reference model, self-checking testbench and gate-level benches |
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile` | layout flow, one script per stage |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and records |
| `checks/` | the project's own checks of the routed block |
| `tests/cases/` | inputs that the flow's and the own checks must reject |
