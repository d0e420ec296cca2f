r51 to r53: make signoff of release 1.5 from clean checkouts
============================================================

r51: the tree of r50, from a clean checkout
-------------------------------------------

A clean clone of ``9a2b61c`` (the tree of r50 with its records), with an
empty ``build/``, ran ``make signoff``. Both levels signed off again with
r50's figures (``--record`` left ``runs/signoff.csv`` unchanged), but five of
the own checks failed, so ``make signoff`` failed:

::

   SIGNOFF PASS hsw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hsw_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   own checks failed: check-gate check-gate-timed check-sta check-physical check-gating-bist-retest
   make signoff failed: own-checks

What each of them saw, the cause and the fix:

- ``check-gate`` and ``check-gate-timed``, run ``bist``: ``MBIST_STATUS
  xxxxxxxxxx is unknown``, every macro failing and the run ending after 202
  cycles. Since 1.5 the controller's ``bist_en`` and the collars' ``BIST_EN``
  have no reset, and each held its own clock gate open. A four-state
  simulation starts them unknown, so the gate's enable and clock stayed
  unknown and nothing ever loaded them. Sign-off's gate-level runs start from
  random values and did not show it. The core reset now holds both gates
  open as well, so both registers are loaded while the reset lasts
  (``7fbdf3c``). In hardware they took a defined value at the first edge
  either way; a chip-level simulation from unknown values would have seen a
  BIST that never runs.
- ``check-gate``, run ``reset``: ``scan_out[0] is x in reset, before any
  clock edge``, and the same for ``scan_out[8]``. Two of the top's chains
  ended on snapshot registers, which have had no reset since 1.5. The
  stitching now ends every chain on a flop with a reset (``f82c2c6``).
- ``check-sta``, the top's share of the south-edge budget: ``MISS: input
  u_slice3/cfg_wdata[2]: share 3.678 ns at u_slice3/input3542/A, over the
  budget of 3.65 ns``. The wire to slice 3 ran from a buffer with a 1.24 ns
  slew. The top's flow does not see this budget (the slices' views time
  their inputs from the pin), so only the own check holds it. The next
  layout of the top, with the changes above, gave 3.322 ns at most and no
  change was made for it.
- ``check-physical``, utilization of the slice: ``utilization 54.05 %
  (target 52 %, up to 54 %)``, 54.13 % after the two fixes above. 1.5's mends
  added about 220 cells and 20 flops. Three flow changes take 2,031 um2 of
  cells off without cutting any function (``ffcd36c``): placement and setup
  repair give slack beyond their margins back for area (about 1,500 um2);
  the SRAMs' constant pins share tie cells up to the fanout limit of 8 (168
  ties became 24); and global routing repairs slew, load and fanout only
  where a limit is broken, since with none broken it had split some 110
  nets with 0.4 to 6 ns of setup slack. A trial layout gave 53.90 %.
- ``check-gating-bist-retest``: its bad input, a collar whose command gate
  opens on the registered hold alone, no longer applied to 1.5's collar. The
  patch now changes the new gate line (``7fbdf3c``).

The BIST enable fault shows that sign-off's random start states do not
replace a four-state run. The share miss shows that the top's layout can
exceed the south-edge split by chance; a budget that the top's flow sees is
open.

Bench and model
---------------

Draws of the ``mixed`` run with other seeds (1 to 600; sign-off runs seed 7)
failed 21 times, on 1.4's RTL the same way as on 1.5's. None was a fault of
the design:

- 10 seeds counted one event too many after the core reset: the model had
  already stepped the edge of the reset's cycle, whose word and decision the
  reset drops. The counts now start in the cycle after the reset.
- 7 seeds reported ``the clearing snapshot was not done``: a hysteresis job
  drawn in the same step left the APB queue busy. The bench now asks whether
  the snapshot is done, and lets the job end before the reset.
- 1 seed cut a silence after 12 cycles at the end of the run, which lost
  words without a stop, against the interface. An open silence now lasts at
  least ``SILENCE`` + 4 cycles.
- 3 seeds (181, 194 and 340) took the other branch in the cycle in which its
  running flag fell, as the specification's section Lock state allows; the
  model had already cleared the lock and then declared the slice lost. The
  model now keeps the lock when the branch left still runs.

With these (``f9cb698``, ``046f129``) the twelve runs pass, and so do
``mixed`` seeds 1 to 600. Each test of 1.5's seven mends still fails on
1.4's RTL and passes on 1.5's: ``fragment``, ``restart_repeat``,
``restart_idle``, ``restart_stale``, ``return_lost`` and ``return_jump``,
the ``bist`` run (BIST start with ``tck`` stopped in Update-DR), ``resets``
(``presetn`` in a transfer) and ``apb`` (``rst_n`` in a read). The check that
the clearing snapshot is done before the reset was seen to fail only
through the snapshot check ahead of it: a counter block that never
acknowledges a clearing snapshot fails the run with ``snap_busy did not
fall``.

r52: release 1.5 from a clean checkout of ffcd36c
-------------------------------------------------

A clean clone of ``ffcd36c``, which holds r51's mends, with an empty
``build/``, ran ``make signoff`` in 73 minutes (04:30 to 05:43
UTC). ``--record`` wrote ``runs/signoff.csv`` with the new layouts' figures,
which the commit after it holds. On that build ``signoff run --release`` ran
on both levels, then ``make handoff``, ``handoff-check`` and
``handoff-cases``:

::

   SIGNOFF PASS hsw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record   (--record)
   SIGNOFF PASS hsw_top: 30 passed; not applicable: frozen, rebuilt, faults, record   (--record)
   own checks passed
   make signoff passed
   SIGNOFF PASS hsw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release, record 19 of 19)
   SIGNOFF PASS hsw_top: 31 passed; not applicable: frozen, rebuilt, faults   (--release, record 19 of 19)
   handoff-check: PASS   (hand-off of release 1.5, 24 files in MANIFEST.sha256)
   make handoff-cases: passed, each of its five bad hand-offs refused

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r50 (r51 the same)
     - r52
   * - slice setup at slow, hold at fast
     - +0.332 ns, +0.063 ns
     - +0.257 ns, +0.078 ns
   * - top setup at slow, hold at fast
     - +1.238 ns, +0.035 ns
     - +1.073 ns, +0.015 ns
   * - power at the workload (goal)
     - 25.51 and 105.76 mW
     - 25.42 and 105.46 mW (at most 27.7 and 119.6)
   * - slice cells at synthesis, cell area, utilization
     - 14,409, 303,919 um2, 54.05 %
     - 14,419, 302,580 um2, 53.90 %
   * - top cells at synthesis, cell area
     - 6,070, 177,748 um2
     - 6,083, 178,513 um2
   * - static IR at the workload (sign-off)
     - slice 0.036 %, top 0.329 %
     - slice 0.050 %, top 0.330 %
   * - the top's south-edge share, in and out
     - 3.678 ns, missed (r51)
     - 2.964 ns, 2.478 ns
   * - flat setup at slow, hold at fast (own)
     - not run (r50), +0.283 ns, +0.059 ns (r51)
     - +0.324 ns, +0.062 ns
   * - coverage, top (lines, branches)
     - 99.901 %, 99.758 %
     - 99.901 %, 99.758 %
   * - mutants, top and slice (control)
     - 28 of 30, 29 of 30 (20 and 20 of 20)
     - 28 of 30, 29 of 30 (20 and 20 of 20)

The slice's setup slack fell by 0.075 ns because placement and repair now
spend slack beyond their margins on area; its worst path is still
``bist_en`` into the macros. The top's hold slack at fast fell to +0.015 ns
over the 50 ps margin on a scan input into slice 2 in shift. The mutant
survivors are those of r50: the slice's ``bist_fail[0]``, which the BIST
retest catches, and the top's ingress overwrite compare in ``u_slice2`` and
selector's ``codeword_read`` in ``u_slice3``, which the own survivor benches
catch (``make check-survivors`` and its case passed in the own checks).

Not run: crosstalk on the clock controller's mux select; density fill; test
pattern generation.

r53: release 1.5 from a clean checkout of 1b73fc9
-------------------------------------------------

A clean clone of ``1b73fc9``, which adds r52's records and documents to
``ffcd36c``, with an empty ``build/`` and an empty ``HOME``, ran ``make
signoff`` in 67 minutes (06:57 to 08:04 UTC). ``--record`` left
``runs/signoff.csv`` as committed (``git diff`` empty), so every recorded
figure of both levels came out as in r52. On that build ``signoff run
--release`` ran on both levels, then ``make handoff``, ``handoff-check`` and
``handoff-cases``:

::

   SIGNOFF PASS hsw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record   (--record)
   SIGNOFF PASS hsw_top: 30 passed; not applicable: frozen, rebuilt, faults, record   (--record)
   own checks passed
   make signoff passed
   SIGNOFF PASS hsw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release, record 19 of 19)
   SIGNOFF PASS hsw_top: 31 passed; not applicable: frozen, rebuilt, faults   (--release, record 19 of 19)
   handoff-check: PASS   (hand-off of release 1.5, 24 files in MANIFEST.sha256)
   make handoff-cases: passed, each of its five bad hand-offs refused

Own-check figures read on r53's build, the same as r52's: flat hold at fast
+0.062 ns and at slow +0.216 ns in func; the top's south-edge share 2.964 ns
in (``u_slice3``) and 2.478 ns out (``u_slice2``) against 3.65 and 2.75 ns.
The sign-off notes name the same mutant survivors as r52. Release 1.5 is
commit ``1b73fc9``.
