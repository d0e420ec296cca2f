r04 and r05: bench and mutants on the RTL
=========================================

r04 ran ``signoff run signoff/hsw_top.toml --only lock,design,bench`` on
commit ``f07d725``. All twelve runs pass, in 52 s with the build, and the
sustained workload gives the locked goal exactly:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        22 of 22 items passed, 52 s
   figures: bench_steady_from_ns=6831 bench_steady_to_ns=2.1554e+05 bench_words_per_kcycle=1000 bench_cycles=24997

``make bench-4state`` ran the same twelve runs in the four-state simulator,
with the kit's SRAM and cell models; all pass. Before the egress masked
unread buffers, ``nolock`` failed there: a buffer that had never been read
put unknown words into the correlator, and the lock state became unknown.

r05 ran the mutant check on the same commit (5 min 44 s):

::

   FAIL  mutants      1 of 2 items passed, 342 s
           fail all: 63.333 % (at least 85), 19 of 30 caught (2 others proved equivalent)

The control draw passed, 16 of 20. The survivors of the main draw showed
what the bench did not check: the exact correlation peak (two mutants in the
correlator's bit count), the lag over the whole window (one in the argmax
tree), high bits of ``HYSTERESIS``, APB access in shift mode (the clock
controller's test select), and words that arrive during the configuration
replay (the slice's hold while ``RUN`` is 0). Four more change only what no
port shows in a two-state run or within the bench's time: a register without
reset that starts at 0, the unread-buffer mask, BIST port A's enable (no
fault can be put into a macro from the ports), and bit 21 of a counter
snapshot.

r05b repeated the mutant check on the bench of commit ``ceb034c``, which
answers those survivors: the ``lags`` run flips known header bits so that
the peak is checked exactly, down to ``PEAK_MIN`` (448, locks) and one below
(447, no lock), and sweeps every lag from -17 to +16; ``switch`` rewrites
``HYSTERESIS`` to high values; ``resets`` keeps words coming during the
replay; ``scan`` reads the APB over ``test_clk[0]`` in shift and holds a read
across a capture.

::

   all pass 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Four survivors remain, each out of reach of a legal test within the bench's
time: the frame-start slot reuse in the descriptor FIFO (it needs codewords
shorter than 64 words or branches more than 64 words apart), the unread-buffer
mask (the word it hides is undefined), BIST port A's enable (no memory fault
can be put in from the ports), and bit 21 of a counter snapshot (2^21 events
need over 130 s of simulation). The twelve runs take 18.5 to 20.3 s together
in the two-state simulator, the longest (``lags``) 3.4 s, and all pass in the
four-state simulator too.
