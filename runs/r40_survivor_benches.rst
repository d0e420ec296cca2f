r40: own benches for the top's two surviving mutants
====================================================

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
