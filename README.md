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

This is release 1.5 (`doc/release_notes.rst`), which mends seven faults of
release 1.4 seen at the ports: a one-word codeword fragment hid the next frame
start codeword, a restart could send a frame twice or miss one by a cycle, a
selected branch that came back in mid-frame lost codewords, a core reset
lowered `BIST_EN` against the macro's rule, `presetn` in a configuration
transfer wrote reset values into slice 0, a core reset cleared the snapshot
registers under an APB read, and the TAP updated on the rising edge.
`rtl/` holds the whole RTL of 1.5, and both levels are laid out anew from it
with release 1.4's flow, outline, pins and constraints, because the ECO
script can't change resets, clock edges or the FIFO's width. Both levels are
signed off on the working build: `signoff run` ends in SIGNOFF PASS on
`hsw_slice` and `hsw_top` with `--record`, with the goals `period_ns` at most
7.692 and `power_mw` within the budget, and the own checks pass on the same
build (r50). `make signoff` from a clean checkout, the release run and the
hand-off have not been run for 1.5, so release 1.4 (commit `3666608`) stays
the released one. `signoff/pending` is empty.

Release 1.4 is commit `3666608` (runs r46 to r49), release 1.3 commit
`9299482`, release 1.2.1 commit `b3fd1b7`, release 1.2 commit `e7d4a39`,
release 1.1 commit `74cba32` and release 1.0 commit `f55c295`; each rebuilds
from its own commit. Release 1.4's ECO patches and scripts stay in `eco/`
(with `signoff/*_eco.toml` and `designs/*_eco.json`), outside the build and
CI, and run at `3666608`. Figures name the runs in `runs/README.rst`.

Open, and listed in the release notes: the 1.5 release steps above; three
mutants that sign-off's draws leave alive (the top's ingress overwrite compare
in `u_slice2` and the selector's `codeword_read` set at the first advance
after a restart in `u_slice3`, which own benches catch, and the slice's BIST
fail flag, which the BIST retest catches); no bench run of a
branch that is switched away from while it is stopped and whose other branch
then stops (review row F2); no crosstalk analysis of the clock controller's
mux select; no density fill in the delivered GDS; and no test pattern
generation.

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

RTL freeze: the RTL was frozen from commit `71a1740`, release 1.2's, and
built release 1.3 unchanged. Release 1.4 changed it only by `eco/rtl.patch`
(the lock rule, 15 flops, no port), made as an ECO on 1.3's routed slice
(r46). Release 1.5 holds 1.4's change and its own mends in `rtl/` (items in
`doc/release_notes.rst`, no port changed), and both levels were laid out anew
(r50). 1.2 changed release 1.1's RTL only by the clock gates (power record
r28); the clock-gating section of `doc/specification.rst` says which
registers, which enable and why the outcome is unchanged.

## Using it

The test command, which CI runs on a clean clone:

    make ci

`make signoff` runs outside CI: it lays out both levels from `rtl/`, signs
off the slice and then the top, and runs the project's own checks on that
build. `make handoff LEVEL=hsw_top` gathers the views for chip integration.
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
