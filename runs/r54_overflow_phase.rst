r54: the bench's overflow phase, and make signoff from a clean checkout of 1e613e1
===================================================================================

An overflow push in a cycle without a read or a load that moves the read
pointer back by one instead of on by one
(``tests/cases/mutant_overflow_push_back.patch``, ``hsw_align.sv`` line 173)
passed all twelve bench runs of ``6ff81e9`` (its bench and model built
with the mutant in Verilator here). The reasons, argued from
the specification and the RTL and not searched exhaustively: a buffer that
the read side reads in step with the selected branch holds at most ``T``
plus 64 words of arrival difference plus one, 510 for ``T`` up to 445
(specification, Main sizes), so within the interface's rules it overflows
only while the read side holds with it full, as during a wait for a restart.
The branch that restarts has its pointer loaded, so its pushes leave no
trace, and the other branch is not aligned, so only the correlator reads it
until a coarse step loads it; no run compared a peak over a pushed buffer.

The phase
---------

``1e613e1`` adds the phase ``restart_overflow`` as the last of run
``stops`` (alone as ``+test=restart_overflow``): frames of 1,024 words in
codewords of 64, ``T`` = 300, ``coarse_en`` 0 and ``PEAK_MIN`` 1023, so
diversity is read in step with main from the start and moves only by reading
and overflow. Diversity trails main by 8, 20, 33 and 47 words; main stops
930, 870, 860 and 940 words into frame 3 and comes back 80 words later, so
each slice waits and restarts on main at frame 4's start. A snapshot 250
cycles after the frame starts of frames 5, 6 and 7 checks each slice's
``SLICE_STATUS`` peak against the model's. The phase fails its own stimulus
unless each slice waited, restarted on main, saw at least two overflows of
diversity, still holds at least 500 diversity words, and had three peaks
compared. On the 1.5 RTL:

::

   phase restart_overflow: slice 0 restarted on main; diversity overflowed 167 times in the wait and holds 509 words
   phase restart_overflow: slice 1 restarted on main; diversity overflowed 219 times in the wait and holds 509 words
   phase restart_overflow: slice 2 restarted on main; diversity overflowed 206 times in the wait and holds 509 words
   phase restart_overflow: slice 3 restarted on main; diversity overflowed 128 times in the wait and holds 509 words
   phase restart_overflow: slice 0 peak of the last window 287 at lag 3, compared after each of three windows
   ...
   BENCH PASS

The model and the RTL
---------------------

Against the model of ``6ff81e9`` the phase failed on the 1.5 RTL: ``slice 0
SLICE_STATUS 011a0018 (... peak 282) matches no model state in the window:
[... peak 284]``. A probe of both pointers showed the cause. In the first
advance after the restart, diversity's buffer held 511 words and a word
arrived: the RTL counts that word as an overflow although the same cycle
reads the buffer, drops the oldest word and reads the one after it, so the
pointer moves by two (the rule in ``hsw_align``'s comment). The model's read
side of a step stands for the cycle after that step's write, so it had taken
the read first and found no overflow, and its diversity stream trailed the
RTL's by one word. The specification says "a buffer that is full (511 words)
when a word arrives", which the RTL reads at the start of the cycle; the
Cycle rules now say so. The model keeps the pointer from before each read
side and counts an overflow from it; a load takes the pointer, and otherwise
it drops the word and hands the correlator the word after it, correcting the
count of the tap that already used main's word. It cannot see at a frame
start whether a word will arrive at the other branch's full buffer in that
cycle, which would block a coarse step in the RTL, so it takes that case as a
margin error (a stimulus too close to a timing-dependent event); no run
reaches it.

Runs on 1e613e1's bench
-----------------------

- Verilator, all twelve runs on the 1.5 RTL: pass. Run ``stops`` takes
  71,096 cycles (59,001 before); its watchdog is now 107,000.
- ``mixed`` with seeds 1 to 600: all pass.
- ``make bench-4state`` (the four-state simulator, with the kit's models):
  all twelve runs pass.
- The RTL with ``tests/cases/mutant_overflow_push_back.patch``: run
  ``stops`` fails in the new phase, ``slice 0 SLICE_STATUS 01250018 (sel 0
  lock 0 align 0 run 11 lag 0 peak 293) matches no model state in the window:
  [sel 0 lock 0 align 0 run 11 lag 0 peak 282]``.
- The RTL with ``tests/cases/survivor_codeword_read.patch`` (the selector's
  ``codeword_read`` set in every cycle): run ``stops`` fails, and so does the
  phase alone, ``slice 0 codeword 0 started 34 cycles after the model took
  it``; the phase writes ``FILL_TARGET`` = 300 before the start-up restart,
  and the mutant keeps the default 328 for the first codeword.
- CI (``.ci/run`` on a clean clone with an empty ``HOME``): passed in 9
  minutes 15 seconds. The top's draw caught 29 of 30 (all) and 20 of 20
  (control); the survivor is ``u_slice2.u_ingress_div.frame_overwrite``'s
  compare. The selector's ``codeword_read`` mutant in ``u_slice3``, alive in
  r52's draw, was caught by run ``stops``.

make signoff
------------

A clean clone of ``1e613e1`` with an empty ``build/`` and an empty ``HOME``
ran ``make signoff`` in 8,074 s (01:59 to 04:13 UTC):

::

   SIGNOFF PASS hsw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record   (--record)
   SIGNOFF PASS hsw_top: 30 passed; not applicable: frozen, rebuilt, faults, record   (--record)
   own checks passed
   make signoff passed

``--record`` left ``runs/signoff.csv`` as committed, so every recorded figure
of both levels came out as in r52: slice setup +0.257 ns, hold +0.078 ns,
25.42 mW, 302,580 um2; top setup +1.073 ns, hold +0.015 ns, 105.46 mW. The
bench passed 15 of 15 items on the slice and 22 of 22 on the top; coverage
of the top 99.901 % of lines and 99.758 % of branches, of the slice
99.848 % and 99.543 %. Mutants: slice 29 of 30 and 20 of 20 (survivor
``u_bist_collar.bist_fail[0]``), top 29 of 30 and 20 of 20 (survivor
``u_slice2.u_ingress_div.frame_overwrite``). Own-check figures read on that
build, the same as r52's: flat hold at fast +0.062 ns; the top's south-edge
share 2.964 ns in (``u_slice3``) and 2.478 ns out (``u_slice2``) against 3.65 and
2.75 ns; ``check-survivors`` and its
case passed, the select bench among them.

On that build ``signoff run --release`` ran on both levels, then ``make
handoff``, ``handoff-check`` and ``handoff-cases``:

::

   SIGNOFF PASS hsw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release, record 19 of 19)
   SIGNOFF PASS hsw_top: 31 passed; not applicable: frozen, rebuilt, faults   (--release, record 19 of 19)
   handoff-check: PASS   (24 files in MANIFEST.sha256)
   make handoff-cases: passed, each of its five bad hand-offs refused

The RTL, the flow and the constraints are release 1.5's, so this is a check
of 1.5 with the longer bench, not a new release; release 1.5 stays commit
``1b73fc9``. Not run: a byte compare of this build's views with r52's or
r53's, whose build folders are gone; crosstalk on the clock controller's mux
select; density fill; test pattern generation.
