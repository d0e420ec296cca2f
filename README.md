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
with release 1.4's outline, pins and constraints, because the ECO script
can't change resets, clock edges or the FIFO's width. `make signoff` from a
clean checkout of `ffcd36c` passed (r52): SIGNOFF PASS on `hsw_slice` and
`hsw_top` with `--record`, with the goals `period_ns` at most 7.692 and
`power_mw` within the budget, and every own check on the same build. On that
build `signoff run --release` passes on both levels, and the hand-off passes
its check and cases (r52). `make signoff` from a clean checkout of
`1b73fc9`, which holds r52's records, passed again with the same figures
(`--record` left `runs/signoff.csv` unchanged), and on its build the release
run and the hand-off pass (r53). Release 1.5 is commit `1b73fc9` (runs r50 to
r53). The commits after it change no RTL and no layout: they add records,
and the bench phase `restart_overflow`, which checks where overflow pushes
leave a read pointer, with the reference model's rule for a word that
arrives at a full buffer in a cycle that also reads it. `make signoff` from a
clean checkout of `1e613e1`, which holds them, passed with the same figures,
and on its build the release run and the hand-off pass (r54).
`signoff/pending` is empty.

Release 1.4 is commit `3666608` (runs r46 to r49), release 1.3 commit
`9299482`, release 1.2.1 commit `b3fd1b7`, release 1.2 commit `e7d4a39`,
release 1.1 commit `74cba32` and release 1.0 commit `f55c295`; each rebuilds
from its own commit. Release 1.4's ECO patches and scripts stay in `eco/`
(with `signoff/*_eco.toml` and `designs/*_eco.json`), outside the build and
CI, and run at `3666608`. Figures name the runs in `runs/README.rst`.

Open, and listed in the release notes: two mutants that sign-off's draws
leave alive (the top's ingress overwrite compare in `u_slice2`, which an own
bench catches, and the slice's BIST fail flag, which the BIST retest
catches); no bench run of a branch that is switched away from
while it is stopped and whose other branch then stops (review row F2); the
top's flow does not see the south-edge split, which only the own check holds
(r51 missed it by 28 ps); the slice at 53.90% is 0.1 point inside the
utilization limit; no crosstalk analysis of the clock controller's mux
select; no density fill in the delivered GDS; and no test pattern generation.

| target (specification) | measured | run |
|---|---|---|
| whole codewords, none skipped or repeated, across fragments, restarts and a selected branch that returns; `BIST_EN`, `presetn`, snapshot and TAP rules at the ports | bench run `stops` (its first six phases), `bist` (tck stopped in Update-DR, `rst_n` in a run), `resets` (`presetn` in a transfer) and `apb` (`rst_n` in a read) fail on 1.4's RTL and pass on 1.5's | r50, r51 |
| a word that arrives at a full buffer drops the oldest word and pushes the read pointer on by one | bench run `stops`, phase `restart_overflow`: with 128 to 219 overflows in a wait for a restart, each slice's peak over the pushed buffer matches the model's after three windows; fails with the push reversed | r54 |
| a branch locks only on a window of words that both branches delivered, with no outage between its frame start and the one that applies it | bench run `rule`; the egress bench with headers that agree with 0 | r52 |
| core clock 130 MHz (7.692 ns) at slow, 5% OCV, setup uncertainty 0.261 ns | slice: setup +0.257 ns (`bist_en` to the macro); top with the slices' views: +1.073 ns; block flat: +0.324 ns in func and capture, +4.324 ns in shift | r52 |
| hold 50 ps, at slow and fast in every mode | slice +0.078 ns at fast; top +0.015 ns (shift, fast, `scan_in[40]`); block flat +0.062 ns at fast, +0.216 ns at slow | r52 |
| functional power at the workload within release 1.2's budget, at 130 MHz | slice 25.42 mW (goal at most 27.7); block 105.46 mW (goal at most 119.6) | r52 |
| south-edge split of the period (3.65 ns in, 2.75 ns out to the top) | top's share flat: 2.964 ns in, 2.478 ns out | r52 |
| one word per branch per cycle, pointer update in one cycle, five cycles to the framer | `words_per_kcycle` 1000; the pop now follows the pointer's next value beside the one-cycle update, and the egress keeps its four stages | r52 |
| slice about 15,000 cells, `LAGS` 32 to 64 | 14,419 at synthesis of the 1.5 RTL (`LAGS` = 34), 13,850 logic cells in sign-off's count | r52 |
| outline, pins and abstract of 1.3 (about 1.5:1, slice utilization 52%, channels under 40 um) | unchanged (`make check-abstract`); slice 53.90% routed (limit 54%); 30.66 um channels | r52 |
| chains of at most 250 flops, one group each | 61 chains, at most 212 flops, each ending on a flop with a reset; all shift through at gate level, zero-delay and with SDF at slow and fast, and capture at speed gives the zero-delay unload | r52 |
| insertion at most 4.6 ns, skew 0.7 ns, flat over the block | 2.327 ns and 0.601 ns at slow, 1.004 ns and 0.268 ns at fast | r52 |
| shift edges at least 6 ns apart | 9.315 ns at slow | r52 |
| hold buffers under 8% of cell area, by cell function | slice 0.94%, top 5.62% | r52 |
| static IR within 2% at 1.25 times load (0.6% in a slice, 1.0% taps to slices) | sign-off at the workload: slice 0.050%, top 0.330%; own check at 1.25 times shift load: 0.1452% on the worst whole path | r52 |
| current density under 70% of the DC limit | 46.35% at functional load (TopVia2 at a north tap), 12.72% in shift | r52 |
| antennas across the slice boundary (own check, strict deck) | worst 179.78 of 200, no violation | r52 |
| bench, twelve runs; coverage at least 90% | all pass at 7.692 ns, and `mixed` with seeds 1 to 600; top 99.901% of lines, 99.758% of branches | r54 |
| mutants: 26 of 30, 14 of 20 in control | top 29 of 30 and 20 of 20; slice 29 of 30 and 20 of 20 | r54 |

RTL freeze: the RTL was frozen from commit `71a1740`, release 1.2's, and
built release 1.3 unchanged. Release 1.4 changed it only by `eco/rtl.patch`
(the lock rule, 15 flops, no port), made as an ECO on 1.3's routed slice
(r46). Release 1.5 holds 1.4's change and its own mends in `rtl/` (items in
`doc/release_notes.rst`, no port changed), and both levels were laid out anew
(r50, and with the mends of r51 in r52). 1.2 changed release 1.1's RTL only by the clock gates (power record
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
