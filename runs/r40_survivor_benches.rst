r40: own benches for surviving mutants
======================================

Sign-off's mutant draw on the top has left two mutants alive since r20, and
again in r30 and r36 (28 of 30): the ingress's frame-start overwrite compare
(``frame_distance == DESC_DEPTH``) stuck at 0, and the egress's
``read_seen[1]`` stuck at 1, the mask that gives the correlator zeros from a
diversity buffer not read since the last clear. The r20 record argued that no
legal stimulus at the ports shows either. ``make check-survivors`` and ``make
check-survivors-case`` ran at ``6a9d7e2`` on the RTL and on copies of
``rtl/`` with each mutant patched in (``tests/cases/survivor_frame_overwrite.patch``,
``tests/cases/survivor_read_seen.patch``). The bench, model and watcher of
sign-off are unchanged, so sign-off's draw was not run again.

Ingress
-------

The bench drives one ``hsw_ingress``. Under the input rules (300,000 cycles,
seed 1, with gaps, silences that lose words, clears, overflows and pops) every
9th codeword start of a frame found the frame start already forgotten,
because by then the frame is at least 512 words old. With codewords of 16
words, which the rules exclude, only the compare forgets it::

    SURVIVOR INGRESS rules: 308 frames, the 9th codeword start of a frame came 115 times, the earliest at frame offset 512, each with the frame start already forgotten
    SURVIVOR INGRESS short codewords: the frame start forgotten at the 9th codeword start (offset 128) in 3 frames
    SURVIVOR INGRESS PASS

On the mutant the rules phase stays clean and the short codewords fail::

    SURVIVOR INGRESS FAIL short codewords: frame_seen 1 frame_valid 1 at the codeword start that reuses the frame start's descriptor slot (frame offset 128) (cycle 300134)
    SURVIVOR INGRESS FAIL: 3 problems

Egress
------

The bench drives ``hsw_top`` through its ports with stimulus that keeps the
interface's rules. Every word has exactly two zero bits, and before a core
reset the payload is all ones, so each diversity macro holds ``FFFF`` at its
read data. After the reset diversity is lost for two frames and comes back at
a frame start, and main's second codeword of the frame after fails::

    SURVIVOR EGRESS diversity lost: SLICE_STATUS 00400008 00400008 00400008 00400008 at clk cycle 2253
    SURVIVOR EGRESS diversity back: SLICE_STATUS 02000018 02000018 02000018 02000018 at clk cycle 2763
    SURVIVOR EGRESS diversity in step: SLICE_STATUS 0200001e 0200001e 0200001e 0200001e at clk cycle 3217
    SURVIVOR EGRESS switch: every carrier sent diversity's copy of main's failing codeword
    SURVIVOR EGRESS PASS

The mutant measures the stale word in place of zeros, 14 agreeing bits a
word, and the measurement of a frame in which diversity was lost locks it as
soon as it runs again, at a measured lag of -17. The coarse step is skipped,
diversity is not aligned in the next frame, and main's failing codeword goes
to the framer::

    SURVIVOR EGRESS FAIL diversity lost: slice 0 peak 448, expected 64 (SLICE_STATUS 01c00008) (clk cycle 2225)
    SURVIVOR EGRESS FAIL diversity back: slice 0 locked 1, expected 0 (SLICE_STATUS 019e701a) (clk cycle 2736)
    SURVIVOR EGRESS FAIL switch: carrier 0 sent main's failing codeword (fr_branch 0 fr_cw_pass 0), expected diversity's (clk cycle 3240)
    SURVIVOR EGRESS FAIL: 32 problems

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - mutant
     - sign-off's bench (r36)
     - own bench, RTL
     - own bench, mutant
   * - overwrite compare stuck at 0
     - survives
     - PASS
     - 3 problems, short codewords only
   * - ``read_seen[1]`` stuck at 1
     - survives
     - PASS
     - 32 problems: peak, lock and the framer's codeword on all four carriers

Both targets passed, also together under ``make -j2``. The egress bench on the
RTL and on the mutant gave the same results with seeds 2, 3 and 7, and the
ingress bench on the RTL with seeds 2 and 3 (99 and 111 such codeword starts).

The RTL's zeros
---------------

With every word inverted (``make check-survivors
SURVIVORS_EGRESS_ARGS=+inverted``) each word has two ones and the macros
hold 0, and the RTL fails as the mutant did, 28 problems::

    SURVIVOR EGRESS diversity lost: SLICE_STATUS 01c00008 01c00008 01c00008 01c00008 at clk cycle 2253
    SURVIVOR EGRESS FAIL diversity back: slice 0 locked 1, expected 0 (SLICE_STATUS 019e701a) (clk cycle 2736)
    SURVIVOR EGRESS FAIL switch: carrier 0 sent main's failing codeword (fr_branch 0 fr_cw_pass 0), expected diversity's (clk cycle 3240)

The zeros that the egress gives for an unread buffer agree with such a header
in 448 bits, and a measurement over a window in which diversity was lost
locks it when it comes back before the next frame start. This is a weakness of
the RTL, listed in the release notes. Headers of random-like words agree with
any fixed word in about 256 of 512 bits and do not reach ``PEAK_MIN``.

Not checked
-----------

The ingress argument is not proven formally; the rules phase is random
stimulus on one unit. The egress bench uses one data pattern and one
timing of the return. Sign-off's draw was not run.

Restart wait of the selector
----------------------------

At 7.692 ns sign-off's draw on the slice leaves a third mutant alive, one it
caught at 8.695 ns: ``rtl/hsw_select.sv:116`` with ``!in_codeword`` inverted
in the term that sets ``restart_wait``. The mutated term can never hold. With
the selected branch stopped and the output inside a codeword, the read side
advances unless ``restart_wait`` is already set, so after the first restart
the slice never waits for a restart again.

Of the twelve runs of sign-off's bench only ``mixed`` ever failed on the
mutant, and its silences stop a selected branch while the other one is not
aligned only by chance. Power-up and configuration go over APB and are timed
in ns, so the first words reach the slices at about clk cycle 543 at
7.692 ns and 481 at 8.695 ns. The stimulus's gap patterns count clk cycles,
and the silences follow the model's frame reads, so the events of the run
fall differently at each period. A Verilator build of the bench with the
mutant in all four slices gives sign-off's result. At 8.695 ns slice 3's
start-up restart took diversity, and carrier 3's first event silenced it at
about clk cycle 1115, before main was aligned. The RTL waits and restarts on
main at about cycle 1630, while the mutant reads diversity's old codeword
once diversity is back::

    BENCH FAIL mixed: slice 3 codeword start differs: port data 3d5e cw_start 1 frame_start 0 pass 1 branch 1; model seq 1 branch 0 pass 1 frame_start 1 length 160 first tag 654, first word b5c3 (clk cycle 1891, 16444000)

At 7.692 ns the first silences hit branches that were not selected, and each
selected branch that stopped later (six times) found the other one aligned.
The slices wait for a restart only when every branch stops at the end of the
run, and since no branch comes back, the ports show nothing of it. The
four-state simulator runs ``mixed`` differently, even on the RTL (other
switch and error counts). There the mutant in all four slices fails at both
periods (clk cycles 1762 and 1835), and in ``u_slice1`` alone it fails at
7.692 ns (cycle 26662) and passes at 8.695 ns. The RTL passes all twelve
runs at both periods in both simulators.

``checks/survivor_select.sv`` drives ``hsw_top`` through its ports within
the input rules, every branch at one word a cycle, in step, with the default
configuration. Frames hold 656 words. Diversity is lost at the start of
frame 4 and main at the start of frame 6, so main's read side rests at
offset 328 of frame 5 with diversity neither locked nor aligned. One branch
comes back at the start of frame 8.

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 30

   * - carrier
     - codewords of a frame
     - main's output when it stops
     - comes back
   * - 0
     - 4 of 164 words
     - between codewords
     - main
   * - 1
     - 128, 128, 200, 200 words
     - 72 words into the codeword at 256
     - main
   * - 2
     - 4 of 164 words
     - between codewords
     - diversity
   * - 3
     - 128, 128, 200, 200 words
     - 72 words into the codeword at 256
     - diversity

Every framer word is compared with the stream. Up to main's stop every
codeword that starts before offset 328 of frame 5 must go out whole, and
the next one must be frame 8's start from the branch that came back. A
snapshot after the restart must show diversity selected on slices 2 and 3
with one switch counted, and main on 0 and 1 with none. On the RTL, at
7.692 ns (``make check-survivors``)::

    SURVIVOR SELECT restart: SLICE_STATUS 01480008 01480008 010a0011 00fa0011 at clk cycle 7518
    SURVIVOR SELECT carrier 0: main stopped between codewords, no pause inside one, main restarted at frame 8's start (clk cycle 6001)
    SURVIVOR SELECT carrier 1: main stopped 72 words into frame 5 offset 256, which paused 63 cycles, main restarted at frame 8's start (clk cycle 6001)
    SURVIVOR SELECT carrier 2: main stopped between codewords, no pause inside one, diversity restarted at frame 8's start (clk cycle 6001)
    SURVIVOR SELECT carrier 3: main stopped 72 words into frame 5 offset 256, which paused 63 cycles, diversity restarted at frame 8's start (clk cycle 6001)
    SURVIVOR SELECT PASS

On the mutant (``tests/cases/survivor_restart_wait.patch``, ``make
check-survivors-case``) both status checks before the stop pass. Where main
comes back, its old codewords go out first. Where diversity comes back,
nothing is sent and main stays selected::

    SURVIVOR SELECT FAIL restart: carrier 0 sent frame 5 offset 328 from main, expected frame 8's start from main (clk cycle 5673)
    SURVIVOR SELECT FAIL restart: carrier 1 sent frame 5 offset 456 from main, expected frame 8's start from main (clk cycle 5801)
    SURVIVOR SELECT FAIL restart: carrier 2 sent 0 of the 8 codewords of frames 8 and 9 (the last one before: frame 5 offset 164) (clk cycle 7405)
    SURVIVOR SELECT FAIL restart: slice 2 selected 0, expected 1 (SLICE_STATUS 01340010) (clk cycle 7487)
    SURVIVOR SELECT FAIL restart: slice 2 SWITCHES 0, expected 1 (clk cycle 7498)
    SURVIVOR SELECT FAIL: 8 problems

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - mutant
     - sign-off's bench at 7.692 ns
     - own bench, RTL
     - own bench, mutant
   * - ``restart_wait`` set term with ``in_codeword``
     - survives
     - PASS
     - 8 problems on all four carriers

A stop inside a codeword and one between codewords both show the mutant,
since it never waits. Both targets passed at 7.692 ns. The select bench gave
the same lines at 8.695 ns (cycles 39 to 52 earlier) and in a Verilator
build at both periods.

Sign-off's draw was not run again, and how sign-off simulates its mutants
was not examined. That its result matches the Verilator build with the
mutant in every slice is an observation, not a finding about sign-off. The
select bench uses one timing of the stops and one return, full-rate streams
without gaps, and the default configuration. That sign-off's bench gives
other runs of ``mixed`` in the two simulators is a weakness of that bench,
which stays locked.
