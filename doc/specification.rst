Starogard-HSW specification
===========================

Starogard-HSW is the hitless space-diversity branch switch of a four-carrier
microwave modem. Each carrier is received by a main and a diversity
demodulator, and both deliver the same frames, decoded, as 16-bit words. For
every codeword the block forwards the copy of the branch that decoded clean,
or else the one with the lower mean-squared error, and it swaps branches only
between codewords, so the framer sees one stream per carrier with no word lost
or repeated.

The block is built in IHP SG13G2 and signed off at the slow corner (1.08 V,
125 C) at 130 MHz from release 1.3 (115 MHz up to release 1.2.1), with hold
also at the fast corner (1.32 V, -40 C). It has
two levels: the slice ``hsw_slice``, a hardened partition placed four times,
and the top ``hsw_top``, which holds the four slices and the shared logic.
Ports and registers are in the interface document.

Normal operation
----------------

Each branch writes its words into its own 512-word two-port SRAM, the elastic
buffer, one word per cycle at most. The read side reads both buffers in step,
one word pair per cycle, and trails the writes by a target fill ``T``. Reading
in step means that both read pointers point at the same word of the same frame
once the branches are aligned, whatever their arrival delays. The selector
decides at each codeword start which of the two copies goes out, and the
egress sends it to the framer four cycles after the read.

A correlator watches the two read streams at the start of each frame and
measures how far apart they are. A small residual lag is removed by slipping
the branch that is not on the output by at most one word per frame. A branch that is
far off, or has just come back, is placed by coarse alignment: its read
pointer jumps to its own frame start while the selected branch reads the same
frame start.

Example: carrier 2 runs with main selected, both branches clean, diversity
arriving 20 words after main. Main's fill is held at ``T`` = 328, so
diversity's fill is 308. Main's codeword 17 fails its syndrome check, and
diversity's copy passes. At the start of codeword 17 the selector takes
diversity; ``fr_branch`` is 1 with that codeword's ``fr_cw_start`` and the
switch counter of slice 2 steps. Reading goes on at one word per cycle, since
main's fill still paces the read side.

Main sizes
----------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - quantity
     - value
     - derivation
   * - codeword length
     - 64 to 256 words
     - demodulator rule
   * - coarse range
     - +/-64 words
     - largest difference in arrival delay between the branches
   * - target fill ``T``
     - 328 words
     - longest codeword (256), so that a codeword is complete in the trailing buffer when its first word is read, plus the coarse range (64) by which the trailing branch can be behind the leading one, plus 8 for the status and the pipeline
   * - highest fill
     - 393 words
     - ``T`` plus 64 words of arrival difference plus the word being written, for the leading branch; at most 510, below the 511 at which a buffer overflows, for ``T`` up to 445
   * - descriptor FIFO
     - 8 entries
     - 393 words hold at most 6 whole codewords of 64 words and one partial one
   * - frame length
     - at least 512 words
     - more than ``T`` plus the coarse range, so that the latest frame start in the other buffer is always the one that the selected branch reads
   * - lag window
     - ``-LAGS/2`` to ``LAGS/2 - 1``
     - ``LAGS`` taps, centred; -17 to +16 for ``LAGS`` = 34, which the first synthesis set (``runs/``)
   * - header
     - 32 words
     - correlated over 32 x 16 = 512 bits; random words agree on 256 +/- 11
   * - peak minimum
     - 448 (default)
     - 17 standard deviations above random data, and 64 bit errors below a perfect match
   * - read latency
     - 4 cycles
     - pointer (0), SRAM read (1), capture at the macro pins (2), selection (3), output register (4); the limit is 5
   * - slice
     - 14,966 cells
     - first synthesis at ``LAGS`` = 34 (run r02), against the plan's 15,000
   * - top's own logic
     - 8,017 cells
     - first synthesis with every unit of the top present (run r01): counters 4,879, APB register file 1,873, configuration transfer 518, TAP 235, BIST 201 and glue 311. The plan's 11,000 was an estimate, and no logic is added to reach it.

Slice
-----

Ingress
~~~~~~~

The ingress of each branch registers the demodulator's bits at the west edge
and writes each valid word into the buffer at the write pointer, which then
advances. After a reset or a BIST run it drops words until the first frame
start, so that every buffer begins with a frame. A branch that has stopped
drops its words until its next frame start. It accepts
no word while the slice is in reset, held for BIST or not yet configured
(``RUN`` = 0).

At each codeword start the ingress pushes a descriptor into an 8-entry FIFO:
start address, frame-start flag and gap mark. At the codeword's end it
completes the newest entry with pass, MSE, the address of the last word and a
status-valid flag. The FIFO is an array of eight slots with a head and a tail
index. An entry stays in its slot until a push reuses it, so a coarse step or
a restart can make an entry that has left the head again. A full FIFO drops
its oldest entry when a new codeword starts.

A branch that stops leaves a gap in its buffer, because its words up to the
next frame start are dropped. The first descriptor pushed after the stop,
which is always that frame start, carries the gap mark, provided the branch
had written a word since the last clear. A coarse step or a restart that
loads a marked descriptor clears its mark, since the pointer then jumps to
the frame start and crosses nothing. A branch crosses its gap when its marked
descriptor leaves the head because the pointer moved past its start. The
ingress also keeps the address of the latest frame start and a flag saying it
is current; the flag is cleared when the branch stops (see Lock state) or its
buffer overflows. A codeword whose status arrives fails (``dm_cw_pass`` = 0)
pulses ``ev_err_main`` or ``ev_err_div``.

Read side
~~~~~~~~~

Each branch has a read pointer, and ``fill`` is the number of written words
not yet passed by it. In every cycle the read side either advances or holds.
It advances when any of these holds:

- the selected branch has more than ``T`` words;
- the other branch is locked and aligned and has more than ``T`` words;
- the selected branch has stopped and the codeword that is being sent has
  words left.

The second rule keeps the pace when the selection swaps to the branch that
arrives later, so a switch never opens a gap. It also keeps the output moving
when the selected branch stops: the codeword that was being read is complete
in its buffer and is finished at the other branch's pace. When the selected
branch that stops is the leading one, ``fr_valid`` pauses once by the
difference in arrival delay, because the words that follow exist only in the
later branch.

When the read side advances, each branch's pointer moves by one if its buffer
holds a word, and stays otherwise. A buffer that is full (511 words) when a
word arrives pushes its read pointer on by one, dropping the oldest word, and
counts as an overflow. The pointer update, with slip, coarse step and
overflow push, is done in one cycle.

A descriptor leaves the head at the clock edge at which the read pointer
moves past its start: at the end of the advance that reads its first word, or
of the cycle in which a skip or an overflow push moves the pointer past it. A
repeat does not remove it. The next descriptor is therefore at the head in
the cycle in which the pointer reaches its start, whatever the length of the
codeword before it, and the descriptor whose start equals the read pointer is
the codeword about to be read. At most one descriptor leaves per cycle, and
one whose start is already behind the pointer (the loaded frame start after
a coarse step) leaves at the end of that cycle.

Example: a one-word fragment at address 100, whose status never comes, is
followed by frame 6's start at 101. In cycle c the pointer is at 100, nothing
is offered and the read side advances, and the fragment leaves at the end of
c. In cycle c+1 frame 6's start is at the head and can be offered.

Selection
~~~~~~~~~

The output is either idle or inside a codeword. When it is idle and the read
side is about to read a codeword start, the selector decides. A branch offers
a codeword when its descriptor starts at its read pointer, its status is
valid and it carries no gap mark. The other branch is eligible when it also
is locked and aligned. The selected branch also offers a marked descriptor
when the other branch is not aligned, because its frame start after the gap
is then the output's only clean continuation. Then:

1. If only one branch offers a codeword (the selected one, or an eligible
   other one), that one is taken.
2. If the selected one and an eligible other one both offer, the other is
   taken when it passed and the selected one failed; or, when both passed or
   both failed, when its MSE plus ``HYSTERESIS`` is below the selected one's
   MSE. Otherwise the selected one stays.
3. If neither offers, the output stays idle.

The whole codeword then goes out from the taken branch, up to the address of
its last word. ``fr_cw_start`` comes with its first word, with its pass flag
and branch, and ``fr_frame_start`` when the descriptor says so. A change of
branch pulses ``ev_switch``, and a codeword sent with its pass flag 0 pulses
``ev_err_out``.

Example (a selected branch that returns in mid-frame): main is selected and
diversity is aligned at lag 0. Main stops at the start of codeword n of frame
k and returns before frame k+1, so its buffer holds codeword n-1, the gap and
frame k+1's start. At codeword n main's descriptor at the pointer is frame
k+1's start with the mark, so main does not offer, and diversity's codeword n
is taken whatever the MSE. Main, now the branch not selected, crosses its gap
in that advance and loses the lock (section Lock state), so the rest of frame
k comes from diversity.

Restart. The slice waits for a restart from the first cycle in which the
output is idle, the read side holds, the selected branch has stopped and the
other branch is not aligned, and it waits until the restart. In each cycle of
the wait, the first included, a branch qualifies when the latest frame start
in its buffer has just become exactly ``T`` words old by a word that its
ingress wrote in the cycle before (``T`` as set in that cycle), is still in
the buffer, and was written after the last frame start that the read side
read. The restart sets that branch's read pointer to the frame start without
reading in that cycle and makes it the selected branch, without the lag
condition. When both branches qualify, the selected one is taken. A frame
start whose age stopped at ``T`` because its branch stopped writing never
qualifies, and neither does the latest frame start of a branch that trails
when the selected branch has read the same frame's start, so a restart never
sends a codeword twice. The rule covers the start after a reset (main is
selected by default, and may be silent), the case in which both branches were
lost and one comes back, and the selected branch that comes back first.

Example: main is selected and leads, diversity is not aligned and trails by
60 words, and ``SILENCE`` is 24. Main reads frame 5's start and stops 350
words into frame 5. Once the output is idle, diversity's frame 5 start
becomes ``T`` words old, but main read frame 5's start after diversity wrote
it, so the restart waits for diversity's frame 6 start.

Correlator and alignment
~~~~~~~~~~~~~~~~~~~~~~~~

The correlator takes the words of both read streams from the capture
registers at the macro pins. Main's words run through a ``LAGS``-tap delay
line, and diversity's words are delayed by ``LAGS/2``. Tap ``j`` compares the
delayed diversity word with main's word ``j`` steps back, so a match at tap
``j`` means that diversity's read stream trails main's by ``j - LAGS/2``
words. For 32 advances, starting when the selected branch's frame-start word
reaches the centre of the line (the centre tap for main, the end of the
``LAGS/2`` delay for diversity), each tap counts the bits that agree. A pipelined search then gives
the tap with the highest count, which is the lag, and the count, which is the
peak. The lower tap wins a tie. A frame start read fewer than 32 advances
after the one that opened a window opens none; the open window runs on.

The measurement of a frame is applied at the next frame start that the
selected branch reads, in this order:

1. The other branch is locked if a measurement was completed since the last
   frame start, it may lock (section Clean measurements), its peak reaches
   ``PEAK_MIN``, the other branch is running, and neither branch's read
   pointer is at a marked descriptor. The lag error is the measured lag.
2. If the other branch is not locked and ``coarse_en`` is 1, its read pointer
   is set to the latest frame start in its buffer (if that one is current),
   which aligns the two frame starts.
3. If it is locked with a lag error other than 0, it slips one word toward
   alignment, and the lag error moves one step toward 0. A slip skips a word
   (the pointer advances by two) or repeats one (the pointer holds for one
   advance), depending on the sign and on which branch is selected. With
   diversity selected, main's repeat falls inside the window of the same
   frame start. From a lag error of 4 up that window may miss ``PEAK_MIN``,
   and each word of lag error may then take two frames.
4. It is aligned if it is locked and the lag error is 0.

Only the branch that is not selected is ever slipped or moved, and only at a
frame start. The selected branch's pointer moves only by reading, so the
output never skips or repeats a word. A slip pending in a frame shows as a
lag error other than 0, so a branch with one is never switched to.

Clean measurements
~~~~~~~~~~~~~~~~~~

A measurement locks only on words that both branches delivered. A word is
delivered when its branch read it from its buffer in that advance. A branch
whose buffer is empty in an advance, or that has not been read since the
last clear, delivers nothing, and the correlator then sees its last word
again or zeros.

A window's span is the ``LAGS/2 + 32`` advances (49) from the frame start
that opens it to its last pair. Tap ``j`` compares main's words from ``j - LAGS/2`` words before
the frame start onwards, so a tap above the centre also reaches back into the
previous frame. A measurement may lock when all of these hold:

- both branches delivered every word of the span;
- main delivered at least as many consecutive words just before the frame
  start as the measured lag, when the lag is positive (tap ``j`` reaches
  ``j - LAGS/2`` words back);
- there was no outage in any cycle from the frame start that opens the
  window up to the cycle before the frame start that applies the
  measurement. An outage is a cycle in which the branch that is not selected
  is stopped or overflows, or in which either branch crosses a gap in its
  buffer (section Ingress). In the cycle that applies the measurement, the
  other branch must be running and must not overflow, and neither pointer
  may be at a marked descriptor.

A selected branch that stops is no outage, and neither is its return: the
words that it wrote before it stopped are read in order, and the other
branch keeps its lock so that the selector can switch to it at the first
codeword that the selected branch lacks (section Selection). The return
leaves a gap in its buffer, and the outage falls in the cycle in which the
pointer crosses that gap, whether the branch is still selected then or not.
Frame starts read before the gap therefore still apply measurements taken
before it, and a frame start read after it applies none of them.

The search itself is unchanged: it picks the highest count over all
``LAGS`` taps. If the winning tap compared a word that was not delivered, or
an outage fell between the two frame starts, the measurement does not lock. Step 2 then applies as for a
branch without a measurement: with ``coarse_en`` 1 the other branch takes a
coarse step, with ``coarse_en`` 0 it stays unlocked until a later window may
lock. Such a measurement still sets ``st_peak``, which shows the last
completed peak whether or not it may lock; ``STATUS`` shows the branch as not
locked.

After a restart or a clear, main's words before the first frame start were
never read, so a positive lag cannot lock on that frame's window. A branch
that trails by ``d`` > 0 words first locks on the window of the second frame,
and a branch at a lag of 0 or less on the first. Locking on the first window
would mean trusting cleared words: a diversity
header that agrees with 0 in its first words gives the taps above the
centre up to 16 agreeing bits per cleared word. Each of these cases is
settled as follows:

- A window that completes in a frame-start cycle waits for the next frame
  start, and its outage check runs to that frame start.
- A restart or a clear in mid-window clears the correlator and drops the
  window, and the counts of delivered words start again from zero.
- A core reset in mid-window clears the slice; the next window opens after
  the restart. An APB or TAP reset alone leaves the window and the lock
  state as they are (section Resets).
- A branch that stops in mid-window, or runs dry, leaves undelivered words
  in the span, so that window may not lock. The branch that is not selected
  also voids, by stopping or overflowing, and either branch by crossing a
  gap, any measurement not yet applied. A crossing in a frame-start cycle
  voids both the measurement that the frame start applies and the window
  that it opens.
- The rule is the same with either branch selected. The frame start is the
  one that the selected branch reads, and the words before it that a
  positive lag needs are always main's, because the correlator always runs
  main's words through its line.

Cycle rules
~~~~~~~~~~~

These settle what the rules above leave to the cycle. The reference model
follows them.

- A frame start is read in the advance in which the branch selected after
  that cycle's decision reads a frame-start descriptor at its pointer. The
  four steps then apply to the branch that is not selected after the
  decision, and the decision itself uses the lock state from before them, so
  the codeword at the frame start where lock is first gained is not switched.
- A skip moves the pointer by two, or by one when the buffer holds a single
  word (the next measurement corrects it). A repeat reads the word at the
  pointer and holds the pointer.
- A word that arrives at a buffer that held 511 words at the start of the
  cycle overflows it, even when the read side reads that buffer or loads its
  pointer in the same cycle. Without a load the oldest word is dropped and a
  read in that cycle takes the word after it, so the pointer moves one word
  further; a load sets the pointer, and the word still counts as an overflow.
  The first advance after a restart is such a cycle for the other branch
  when its buffer filled up during the wait.
- A coarse step loads the latest frame start and reads it in the same
  advance. It needs a current frame start and no overflow of that branch in
  the same cycle.
- A restart or a coarse step makes the loaded frame start's descriptor the
  head of the FIFO again while its slot still holds it, so that frame goes
  out from its start.
- The restart loads the frame start without reading in that cycle, clears
  the lock, any pending measurement and the correlator, and can fire from
  the first cycle of the wait (section Restart). The selected branch wins a
  tie.
- A measurement that completes in a frame-start cycle waits for the next
  frame start; one that completes in a restart cycle or the cycle after is
  dropped.
- A stopped selected branch still offers its complete codewords. Without an
  aligned other branch, the slice then waits for the restart, and the other
  branch's codewords before its restart frame are not sent. Once the read
  side holds with the selected branch stopped, the output idle and the other
  branch not aligned, the slice reads nothing until the restart, even if the
  selected branch runs again.
- Status becomes valid one cycle after it is stored, so a codeword whose
  status arrives in the cycle its first word is read does not offer.
- ``fr_frame_start``, ``fr_cw_pass`` and ``fr_branch`` are 0 while
  ``fr_valid`` is 0. The pass flag is given with the codeword start and is 0
  on the codeword's other words, and the branch is given on every word of
  the codeword. A hold or a ``RUN`` of 0 cuts a codeword that is being sent.
- ``ev_switch`` follows any change of selection one cycle later, a restart
  onto diversity included, but not the return to main when the datapath is
  cleared. ``st_lag`` is the lag error and ``st_peak`` the last completed
  peak.

Lock state
~~~~~~~~~~

A branch is running while it has received a word at its port within the
last ``SILENCE`` cycles. It stops after that many cycles without one, and runs
again at its next word. The flag rises two cycles after a word is at the
port, and falls ``SILENCE`` + 2 cycles after the last one. The other branch
is not locked from the cycle after its flag falls for as long as the flag
stays low, and from the cycle after it overflows, so a decision in the cycle
in which the flag falls may still take it. A branch that becomes the other
branch by a switch while it is stopped is therefore not locked from the next
cycle. A crossing of a gap by either branch also takes the lock away at once,
because the lock described the two streams before the gap. A lost branch is
never switched to except by the restart rule.

Example (start-up with a lag error, coarse alignment off): diversity's stream
starts six words later in the frame than main's. Frame 0's window gives lag
6, but main's six words before frame 0's start were never read, so it may not
lock. Frame 1's measurement gives lag 6 again. At frame 2's start the branch
is locked with lag error 6 and slips to 5; frame 3 starts at 4. A main
codeword that fails in frame 3 is still sent from main, because diversity is
not aligned. From frame 7's start on, diversity is aligned and can be
switched to. A lag at start-up needs such a shift of one stream's content against its
frame starts: when both branches start cleanly at a frame start, both read
pointers start at address 0 and the first window measures lag 0.

Example (a branch returns): main is selected and diversity is
aligned at lag 0. Diversity stops after word 383 of frame k and returns with
frame k+1's start. Its buffer then holds frame k's words 0 to 383 followed by
frame k+1. Frame k's measurement is void, since diversity stopped after its
window opened, so at frame k+1's start diversity is not locked and, with
``coarse_en`` 1, takes a coarse step to its own frame start.

Configuration
~~~~~~~~~~~~~

``hsw_slice_regs`` holds the slice's copy of ``CTRL``, ``FILL_TARGET``,
``PEAK_MIN``, ``HYSTERESIS`` and ``SILENCE`` twice: a pending copy, written
from the configuration bus, and the active copy that the logic uses. The
slice takes a written value in each advance that reads the selected
branch's frame start, and in every cycle while ``RUN`` is 0 or, after a
restart, until its first codeword is taken. The read side and the selector
use it from the second cycle after. For example, a ``FILL_TARGET`` raised
from 328 to 412 while the slice waits for its restart sends the first two
words of the restart frame at 328, and the read side then pauses until the
fill passes 412. ``RUN`` is written 1 by the top at the end of each replay.

Egress
~~~~~~

The egress captures both macros' read data in registers next to their pins,
selects the taken branch into the selection register, and drives the framer
from output registers at the east edge. ``fr_valid`` is 1 exactly for the
words of codewords that are sent.

Memory BIST mode
~~~~~~~~~~~~~~~~

BIST is a slice mode of its own. ``bist_hold`` makes the slice drop incoming
words, stop the read side, set ``fr_valid`` to 0 and turn the functional
memory enables off. The BIST collar forwards the command to the macros'
BIST pins and raises ``BIST_EN`` only after one cycle in which neither
functional nor BIST enables are on, and lowers it one such cycle before
``bist_hold`` falls, as the macro's datasheet asks. When ``bist_hold`` falls
the slice starts again as after a core reset, with its configuration kept. A
core reset turns every enable off at once and lowers ``BIST_EN`` at the
second ``clk`` edge after it, so the macro's rule holds across the reset.

Top
---

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - clock
     - period
     - clocks
   * - ``clk``
     - 7.692 ns (8.695 ns up to 1.2.1)
     - slices, counters, BIST, configuration and status side of the top
   * - ``pclk``
     - 20 ns
     - APB register file and the APB side of the configuration transfer
   * - ``tck``
     - 50 ns
     - TAP
   * - ``test_clk0`` to ``test_clk4``
     - 50 ns
     - shift group 0 (top) and groups 1 to 4 (slices 0 to 3); edges at 0, 10, 20, 30 and 40 ns

The three clocks of the functional mode are asynchronous to each other.
Setup uncertainty is 3% of each period, except that ``clk`` keeps the
0.261 ns of 8.695 ns at 7.692 ns (3.4%), and hold uncertainty is 0.05 ns;
cells and nets get 5% OCV. Clocks made inside the design carry their master's name
as a prefix (``clk_occ_s0`` to ``clk_occ_s4``, ``pclk_occ``).

The on-chip clock controller ``hsw_occ`` has a core channel with five
outputs, one per shift group, and an APB channel with one.

- ``func`` (``test_mode`` = 0): every output is its functional clock.
- ``shift`` (``test_mode`` = 1, ``scan_en`` = 1): output ``g`` of the core
  channel is ``test_clk[g]``, and the APB channel gives ``test_clk[0]``, since
  the APB flops belong to the top's group.
- ``capture`` (``test_mode`` = 1, ``scan_en`` = 0): the core channel sends
  exactly two ``clk`` pulses, launch and capture, to all five outputs, and
  the APB channel two ``pclk`` pulses. Each channel synchronizes ``scan_en``
  in its own clock and starts its pulses two cycles after its synchronized
  copy is low, through a clock gate that is otherwise off. Every domain is
  captured at its own functional frequency, so there are no multicycle paths
  in capture.

The select of each output mux is ``scan_en`` itself, which changes only in
the dead period described below, while all inputs of the mux are low.

``scan_en`` protocol. The tester holds all five test clocks low from 50 ns
before each change of ``scan_en`` to 50 ns after it, and keeps ``scan_en`` low
for at least 150 ns. The APB channel needs that long: two ``pclk`` edges to
synchronize (up to 40 ns), then launch and capture pulses (up to 80 ns), plus
the insertion delay. The core channel is done within 60 ns. The testbench
asserts the protocol, and it is the reason that the shift mode may treat
``scan_en`` as static.

``test_mode`` changes only while every clock is stopped: ``clk``, ``pclk``
and all five test clocks are low, with no edge from 50 ns before the change to
50 ns after it. The flow constraints' false paths from ``test_mode`` and the
SRAM rule of scan test rest on this, and the testbench asserts it as it does
the ``scan_en`` protocol.

The TAP and the clock controller's own registers are not scanned.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - reset
     - domain
     - what a reset of this domain alone does
   * - ``rst_n``
     - ``clk``
     - Asserted asynchronously and released through a synchronizer in each slice and one in the top; bypassed in test mode. Slices, counters, BIST and the core side of the configuration transfer return to reset. Demodulator words are dropped and ``fr_valid`` is 0. APB accesses to core-side registers answer with ``pslverr``; configuration registers keep their values and accept accesses. When the reset ends, the whole master copy is sent to all four slices, followed by ``RUN``; only then do the slices accept words, and ``core_ready`` rises. The snapshot registers keep the last snapshot, which reads back once ``core_ready`` is 1 again; a snapshot pending when ``rst_n`` falls may hold values from before or after the reset. A BIST start given while ``rst_n`` is low is dropped, and a BIST run under way stops with ``BIST_EN`` lowered at the second ``clk`` edge.
   * - ``presetn``
     - ``pclk``
     - The register file returns to its defaults and the APB side of the configuration transfer to idle. The slices keep running. When the reset ends, the defaults are sent to all slices, and each applies them at its next output frame start. Counters and BIST are not touched, and the snapshot registers read 0 until the next snapshot. A configuration transfer or a snapshot whose request the ``clk`` side has already seen completes with its own values.
   * - ``trst_n``
     - ``tck``
     - The TAP goes to Test-Logic-Reset with IDCODE selected. A BIST run that is under way completes, and its result can be read afterwards. A BIST start may be lost if ``trst_n`` falls within two ``clk`` cycles after the ``tck`` edge that gives it.

No port accepts a transfer while the logic behind it is in reset: the
demodulator ports while the slice is in reset or unconfigured, the APB port
while ``presetn`` is low (the slave does not answer), core-side registers
while the core is in reset, and the TAP while ``trst_n`` is low. The first
cycle after a reset ends is served normally: an APB access in the first
``pclk`` cycle after ``presetn`` rises completes with one wait state, and a
TAP clock in the first cycle after ``trst_n`` rises moves the TAP state
machine.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The register file holds the master copy of every slice's configuration in
the ``pclk`` domain, and ``hsw_cfg_sync`` sends it to the slices over a
four-phase handshake into ``clk``. Each of the 20 registers has a pending
flag. A write sets the register's flag, and a replay sets all of them. The
transfer engine sends the lowest flagged register, clearing its flag when it
starts, so that a write during the transfer flags it again. After the last
register of a replay it sends ``RUN`` to all slices. A replay starts when the
core leaves reset (seen through a synchronizer) and when ``presetn`` is
released. If the core enters reset during a transfer, the engine abandons it
and replays once the core is out of reset. The transfer registers have no
reset: the start that raises a request loads them, and the ``clk`` side
reads them only on a request, so ``presetn`` cannot change a transfer that
the ``clk`` side has already seen.

Counters and snapshot
~~~~~~~~~~~~~~~~~~~~~

``hsw_counters`` keeps four 32-bit saturating counters per slice in the
``clk`` domain, counting ``ev_err_main``, ``ev_err_div``, ``ev_err_out`` and
``ev_switch``. A snapshot request from the APB side crosses by handshake. In
one ``clk`` cycle the counters and the slices' status are copied into the
snapshot registers, and the counters are cleared if asked. The APB side reads
the snapshot registers only after the handshake has returned, so they are
stable while read. Each counter and the status reach the snapshot through
their own pipeline, so the fields of one snapshot may differ by up to three
cycles in the port events that they include. Only a taken snapshot writes
the snapshot registers, so a core reset leaves them holding the last one.
They have no reset, and the register file returns 0 for them until a
snapshot has returned after ``presetn``.

Memory BIST
~~~~~~~~~~~

``hsw_mbist`` runs March C- (``{up: w0} {up: r0 w1} {up: r1 w0} {down: r0 w1}
{down: r1 w0} {up: r0}``, 10 operations per word) over all eight macros at
once, first through port A and then through port B, about 10,240 cycles. A
run is started from the TAP and its status is read there and mirrored in APB
``STATUS``. The sequence is: hold the slices, wait two cycles, raise
``BIST_EN``, wait one cycle, run the March elements, wait one cycle, lower
``BIST_EN``, wait one cycle, release the hold. Each slice's collar compares
the read data with the expected value and keeps a sticky failure bit per
macro, cleared at the start of each run.

Scan
----

Chains hold at most 250 flops and stay in one shift group: the top, or one
slice instance. Flops are ``sg13g2_sdfrbpq_1`` after the scan swap, and clock
gates are ``sg13g2_slgcp_1`` with the test enable on ``scan_en``. A slice has
13 chains and the top 9. No chain ends on the first stage of a synchronizer,
nor on a flop without a reset, so every ``scan_out`` is known in reset.
Shift-mode port budgets are 25 ns, counted against the test clock of the
group whose registers the port meets: a slice's ``dm_*``, ``fr_*`` and scan
bits against ``test_clk[c+1]``, top ports against ``test_clk0``. Like every
budget they count from the clock's mean arrival at those registers. A
slice's registers are hidden in its timing view, so the top counts a slice's
ports from the group clock's own source, the controller's mux in front of the
slice, which lies before the slice's registers and so asks no less than the
rule does.

SRAMs in scan test
~~~~~~~~~~~~~~~~~~

``test_mode`` holds every SRAM enable low. Each of the slice's two SRAM
wrappers (``u_sram_main`` and ``u_sram_div``) gates the four enable pins of
its macro, ``A_MEN`` and ``B_MEN`` of the functional ports and ``A_BIST_MEN``
and ``B_BIST_MEN`` of the BIST ports, so that each pin gets its enable and
not ``test_mode``. The rule holds from the rise of ``test_mode`` to its fall:
through shift, through both capture pulses, and across every change of
``scan_en`` in between, whatever the chains shift into the registers that
drive the enables. Since ``test_mode`` changes only while every clock is
stopped, no macro clock edge sees an enable in the middle of a change.

The other macro inputs that the logic drives (``BIST_EN``, the write and read
enables, the addresses and the data) still follow the shifted state, and the
macro ignores them while its enables are low. The bit masks are tied high.
``BIST_EN`` may therefore change at any test clock edge. The macro's
datasheet allows no enabled port at the last clock edge with the old
``BIST_EN`` and the first edge with the new one, and the wrapper's
assertions check that rule in scan test as in functional use.

After a scan test, each macro holds the words that it held when
``test_mode`` rose, and its read data hold the last word read before then.
The registers hold shifted data, so the core must be reset (``rst_n`` low
with ``test_mode`` low) before functional use. ``rst_n`` is asserted before
``clk`` starts again, because at the first functional edges the shifted
state would drive the enables. The reset then does what it does at any other
time (section Resets), and the ingress starts each buffer again at a frame
start. Memory BIST may also run after a scan test, and its March test writes
every word before reading it.

Clock gating
~~~~~~~~~~~~

Release 1.2 puts the register groups that hold on most cycles behind clock
gates. In release 1.1 every register took a clock edge on every cycle, and
the registers drew half of the slice's power at the workload (16.16 mW of
32.57 mW, 12.40 mW of it in their clock pins, run r28). A group gets a gate when the workload
measurement of run r28 shows it loading new data on few cycles, and not when
it loads on most: the main delay line, the start line, the port, pointer and
read-side registers load on nearly every cycle and stay on the free clock.

Every gate is an ``hsw_clock_gate`` (``sg13g2_slgcp_1``) whose functional
enable is the group's own load term, or a narrower term that is shown to
give the same outcome. Where the load term is the group's only enable, the
gate replaces the enable multiplexer that synthesis would otherwise build.
Where a group holds several registers or slots with selects of their own
(the FIFO entries, the pending configuration's five registers), the gate
opens on any of them and the selects stay inside. Gates that must open on a
command take their enable from the command itself. Synchronizers and
handshakes stay on the free clock. A register may sit behind the gate that
it feeds when a 1 on it opens that gate, as ``busy``, ``count_full`` and the
collar's copies of its commands do, so no gate can lock itself shut. Every
enable is formed from register outputs and inputs of the current cycle, not
registered again, so a gated register holds release 1.1's value on every
cycle on which that value is used. No enable depends, through logic alone, on a register of another clock
domain or on the first stage of a synchronizer: every enable comes from
``clk`` registers behind the synchronizers (the counters' clear, for one, is
taken into a ``clk`` register with the request).

.. list-table::
   :header-rows: 1
   :widths: 22 18 24 36

   * - unit
     - registers (bits)
     - enable
     - why the outcome is unchanged
   * - ``u_corr``, per group of eight taps (5 gates)
     - tap sums ``total`` (340)
     - ``group_add[g]``
     - A sum changes only on an add cycle. ``group_first`` is set only with ``group_add``, so with the gate shut the 1.1 register would have kept its value.
   * - ``u_corr``, search stages 1 and 2 (2 gates)
     - ``count_q``, ``low_q`` (150)
     - ``search_valid[s-1]``
     - A stage is read only in the cycle after it loads a whole window's result, marked by ``search_valid[s]``. It loads on exactly that edge, as in 1.1, and the result register reads nothing else.
   * - ``u_corr``
     - diversity line ``div_line`` (272)
     - ``shift`` and (``frame_start`` or any ``start_line`` bit or ``running``)
     - A window pair at shift n reads the diversity word of shift n - 17. The line has to shift only from the frame start's own shift to the last pair of its window, and the start line and ``running`` cover exactly those shifts. Outside them nothing reads the line.
   * - ``u_corr``
     - diversity copies ``div_copy`` (80)
     - ``shift`` and ``in_window``
     - The sums read the copies only when ``group_add`` is 1, which is registered from the same term on the same edge.
   * - ``u_ingress_main``, ``u_ingress_div``
     - descriptor FIFO entries (304 each)
     - push, completion, status update or a load of the head
     - The four terms are the entries' own load terms. The per-slot selects stay.
   * - ``u_bist_collar``
     - command stage, read and expect pipes, ``bist_fail`` (27)
     - ``bist_hold``, ``bist_clear``, their registered copies, the registered ``bist_en``, any bit of the three pipes, or the core reset
     - Outside a BIST run the command bus is constant, so with the gate shut every register already holds its next value. The gate opens on the incoming command, so the clear cycle before ``bist_hold`` rises is taken. The registered ``bist_en`` (``BIST_EN``) has no reset and keeps the gate open until it has fallen. The core reset keeps it open as well, so that ``BIST_EN`` is loaded in reset even from an unknown power-up value.
   * - ``u_bist_collar``, port A and port B (2 gates)
     - read capture registers (32 each)
     - ``read_a_pipe[0]``, ``read_b_pipe[0]``
     - A capture is compared only in the cycle after a read's data arrive, marked by ``read_a_pipe[1]`` or ``read_b_pipe[1]``.
   * - ``u_regs``
     - pending configuration (47)
     - ``bus_sel`` and ``bus_wr``
     - the existing write term
   * - ``u_regs``
     - active configuration (46)
     - ``apply``
     - the existing apply term, not registered again, so a new fill target reaches the pace decision on the same cycle as in the model
   * - ``u_counters``, per counter (16 gates)
     - ``count``, ``count_full`` (33 each)
     - the counter's clear, or its event while not full
     - the existing load term
   * - ``u_counters``, per slice (4 gates)
     - snapshot counts and status (150 each)
     - ``take[c]``
     - the existing load term
   * - ``u_mbist``
     - sequencer and command bus (39)
     - ``start``, ``busy``, ``bist_en`` or the core reset
     - ``busy`` is 1 exactly while the sequencer is out of ``IDLE``, and in ``IDLE`` it waits for ``start``. The command bus holds idle values from the drain phase on. ``bist_en`` has no reset and keeps the gate open until it has fallen after a core reset, and the reset keeps the gate open too, so that ``bist_en`` is loaded in reset even from an unknown power-up value. The start synchronizer and its acknowledge stay on the free clock.

The slice has 16 gates and the top 21. Each gate sits in the module of the
registers that it clocks, and the tree builder places it near them and
balances the gated branches with the free ones under the same insertion and
skew limits.

A gate's clock pin sits above its registers in the tree, so its enable has
less of the period than a register's data. At the slow corner the slice's
gates see the clock 0.4 to 0.7 ns before their registers, which it reaches
at 1.0 to 1.1 ns (run r29). An enable launched at a leaf register then has
about 7.692 - 0.26 - 0.7 - 0.1 = 6.6 ns (uncertainty, the gate's lead and
its setup), less the logic in front of it. The longest enable, ``apply``, is
one level of logic behind the read side's registered decisions, and the one
from the ``bist_hold`` port carries the port's input budget. Sign-off times
each gate's enable as a clock gating check in every mode and corner.

The slice register file's configuration port registers and its status and
event registers load every cycle, and take no gate: a one-cycle ``switched``
must reach ``ev_switch``, and a one-cycle ``cfg_wr`` must be taken. The main
delay line, the start line and the correlator's pair flags take none either,
since they load on every shift.

In shift, ``scan_en`` opens every gate through the cell's test enable, so
each chain shifts through gated and free flops alike. In capture ``scan_en``
is 0 and every gate follows its functional enable, which the chains load
like any other register. Both capture pulses thus clock exactly the registers
that the enables allow, at the functional period, and capture tests the
enable logic and the gates' enable paths at speed. Forcing the gates open in
capture as well would leave the enable logic untested and launch transitions
that the functional design never makes, which is the over- and under-testing
that *Minimizing Yield Impact by Avoiding Over-Testing and Under-Testing*
(in Chinese), section "At-speed testing", warns of. The gates' enables come
from scanned registers and inputs only, so no enable is unknown in capture
(*From Scan Test to At-Speed Test: OCC, Clock Gating and Reset in Practice*,
in Chinese, section 3.2). The clock controller's own gates are unchanged.

After a core reset every gated register is at its reset value, as in 1.1,
because the reset is asynchronous and needs no clock, except three groups
that have no reset. The snapshot registers keep the last snapshot. The
controller's ``bist_en`` and the collars' ``BIST_EN`` fall at the first and
second ``clk`` edges in reset, each holding its own gate open while it is 1, and the reset holds both gates open while it lasts.
The first enables after
a reset are those of 1.1's first loads: the configuration replay opens the
pending gate with its first ``cfg_wr``, ``apply`` is 1 while ``run`` is 0,
and the correlator's gates stay shut until the first frame start. A BIST start
opens the controller's gate through ``start``, and its first command opens
the collar's. An APB or TAP reset alone leaves the core's gates as they are.

No port's behaviour changes, and ``doc/interface.rst`` is unchanged.

At-speed capture
~~~~~~~~~~~~~~~~

Capture must test each register at the period that it has in functional
use. A domain captured faster than it runs is over-tested, and parts that
would work are rejected. A domain captured slower is under-tested, and parts
with slow paths pass. A multicycle exception does the same, because ATPG
masks the paths under it (*Minimizing Yield Impact by Avoiding Over-Testing
and Under-Testing*, in Chinese, sections "Timing exceptions such as
multicycle paths" and "At-speed testing"). That reference sorts the
registers by their clock in the two modes. In this block every scanned
register has the same period in capture as in functional use, and the core
logic has no multicycle path, so a single capture pass at these periods
neither over-tests nor under-tests any of them.

.. list-table::
   :header-rows: 1
   :widths: 14 38 14 34

   * - domain
     - registers
     - functional period
     - capture
   * - ``clk``
     - slices, counters, BIST and the core side of the configuration transfer (shift groups 0 to 4)
     - 7.692 ns
     - two pulses one core period apart from the core channel, on the same edges at all five outputs
   * - ``pclk``
     - APB register file and the APB side of the configuration transfer
     - 20 ns
     - two pulses 20 ns apart from the APB channel
   * - ``tck``
     - TAP
     - 50 ns
     - not scanned
   * - ``clk``, ``pclk``
     - the clock controller's own pulse and synchronizer flops
     - 7.692 ns, 20 ns
     - not scanned

Paths between shift groups stay inside ``clk``. The five core outputs are
generated clocks of ``clk`` behind one gate, and the capture constraints of
both levels time a path between the top and a slice as a single-cycle path
at the core period with its setup and hold, as in functional mode. These paths are
tested at speed, and the 10 ns stagger of the shift clocks plays no part in
capture. This is the arrangement that *At-Speed Test OCC: Launch and Capture
Clock Switching and Timing Constraints* (in Chinese), section 3, asks for,
with generated clocks at the controller's outputs and no exception on a path
from launch to capture.

Paths between ``clk`` and ``pclk``, and between ``clk`` and ``tck``, cross
through two-flop synchronizers, and the data that they qualify is held until
the request has been seen. The capture constraints treat them as the
functional ones do. They are bounded by one core period without clock
latency and have no hold check. The two channels synchronize ``scan_en``
each in its own clock, so their pulses have no fixed phase to each other. A
value launched in one domain can reach the other before or after its capture
pulse, and ATPG must take such a capture as unknown. Its clock procedure
must match the constraints, with two pulses per channel at the periods above
(same reference, section 4).

Capture therefore leaves these faults untested:

- Transitions on the paths that cross between ``clk`` and ``pclk``
  (configuration and snapshot handshakes and their data) and between ``clk``
  and ``tck`` (BIST start and status). Stuck-at faults there are found only
  by patterns in which the launching register keeps its shifted value through
  both pulses.
- The TAP and the clock controller's own registers, 78 flops at the first
  synthesis (run r01), and the logic that only they drive or observe. The TAP
  can be reached through its port protocol only.
- The release of the core reset. In test mode ``rst_n`` bypasses the reset
  synchronizers and comes straight from the tester, as *From Scan Test to
  At-Speed Test: OCC, Clock Gating and Reset in Practice* (in Chinese),
  section 4.2, recommends. The path from each synchronizer's last stage to
  the reset pins is therefore never exercised, and ``rst_n``, ``test_mode``
  and ``scan_en`` are static through capture.
- The paths into the SRAMs' pins, functional and BIST, and from their read
  data to the capture registers. The macros are not in the chains, and with
  their enables held low they neither read nor write in capture, so their
  read data stay at the last word read before ``test_mode`` rose. A pattern
  generator must take that word as unknown, as for any black box (*From Scan
  Test to At-Speed Test*, section 6.2). These paths are not captured at a wrong
  period, so they are not over- or under-tested in the reference's sense.
  They are not tested by scan at all. Sign-off times them, and memory BIST
  exercises the BIST pins and the read data at the core period.

No pattern generation has been run for the block yet, so there is no fault
coverage figure.

Floorplan
---------

The die is a rectangle, taller than wide, about 1.5:1, with the four slices
stacked south to north (``u_slice0`` south), all in R0, and the top's own
logic in a region across the south edge. Demodulator pins are on the west
edge, framer pins on the east edge, and APB, TAP, scan, clock and reset pins
on the south edge.

In the slice the data flows west to east. The ingress registers are at the
west edge and feed the write stage beside port A. The two macros sit side by
side at the north edge of the east half, in R0, so their pins face south; a
channel of 20 um under the pin edge holds only the capture registers. The
read side sits under the address pins, the selection between the two
macros' data pins, and the output registers at the east edge. The correlator
takes the space south and west of the macros. The slice's south edge carries
its configuration, status, BIST, scan, clock and reset pins, with the clock
pin at the middle.

The slice outline is computed from the synthesized area at 52% utilization,
and the die from the slices, 30 um channels between them, a 40 um margin and
the top region. The top region is sized for its synthesized cells at 45%,
because the clock tree, hold and port buffers of the top must fit there too.
The figures are recorded with the run that gave them.

The slice's south pins are spread evenly along its edge, about 17 um apart,
with the clock pin in the middle. The top's wires to slices 1 to 3 cross the
slices below on TopMetal1, the only layer open over a slice, and the side
margins carry the rest. With pins in clusters and 20 um margins, the top's
global route overflowed by up to 2,400 tracks.

The side margins of the top hold a column of rows each. Every demodulator
and framer port has a buffer there, fixed beside its slice pin, and fill
closes the rest of the column during placement, so that no repeater or
register of the top drifts up the die. Before hold repair a strip of 20 um
along the slices is opened again for the hold cells of these ports, where
hold repair adds what delay each demodulator input needs in shift. Each of
the four channels below a slice (the first between the top region and
``u_slice0``) has a one-row island at its middle, which holds the clock
controller's output mux for the slice above it and the clock buffer in front
of that slice's clock pin.

Clock tree
----------

``clk`` enters at the middle of the south edge and passes the clock
controller's gate in the top region. The controller's output for each slice,
the mux between the gated core clock and that slice's test clock, stands in
the island below the slice. Each of its two clocks climbs the die centreline
to it on a TopMetal1 trunk of its own from a strong driver at the north edge
of the top region, and the mux drives the island's clock buffer, which drives
the slice's clock pin. Trunks, drivers, muxes and island buffers are fixed
before the tree is built, and the tree builder leaves them as they are. At the
slow corner the budget is 2.5 ns from the port to a slice pin, 1.8 ns inside
the slice and 0.3 ns margin, against the limit of 4.6 ns to every flop and
SRAM. Skew is held to 0.7 ns over all flops and SRAM clock pins of the block
together. The top balances its own flops against the slices' insertion, taken
from the slice's timing view, which is written from the routed slice.

In shift a slice's group clock reaches no register of the top, so the top
counts the slice's ports from that clock's own source, the mux's output. We
keep the mux beside its slice for that reason: with the mux in the top region
(releases 1.0 to 1.2) the trunk and its driver stood between that reference
and the slice's pin, 0.17 ns at fast, and every demodulator and scan input
took that much more hold delay (run r34). For the same reason the slice
clocks the registers of its demodulator inputs two buffer levels before the
rest of its tree, on a branch of their own: each of them is 0.36 ns before
the slice's mean arrival at slow and 0.13 ns at fast, within the 0.5 ns that
sign-off allows a port register, and the view's hold check of those inputs
shrinks by about as much at each corner. Hold into the slice binds at fast.
A register behind a clock gate is never moved onto the branch, which would
bypass the gate. The registers that the early ones feed lose the same time
for hold inside the slice and gain it for setup.

Power
-----

The slice's grid is Metal5 (horizontal) and TopMetal1 (vertical), with Metal5
straps across the macros' Metal4 supply pins. The TopMetal1 straps are the
slice's supply pins, at a pitch and offset that the top follows: the top's
TopMetal2 straps run north to south over the whole die, directly above the
slices' TopMetal1 straps of the same net and joined to them along their
length, so all current from the taps to the slices flows in the top's own
metal. Each rail has six TopMetal2 taps, three on the north edge and three on
the south, and these are the only sources in the top's IR analysis.
TopMetal1 joins the straps east to west: one pair 4 um wide in each channel,
a quarter of its height from either edge, and two pairs 6.5 um wide in each
of the south and north margins next to the taps, so that the current that
spreads between the straps there runs in TopMetal1 and not in the top
region's Metal1 rails. With 4 um joins in the margins a rail beside the south
tap carried 67.5% of its DC limit (r17); with 6.5 um it carries 38% (r19). The
margins' joins keep clear of the via stacks on the top region's first rail.
Metal4 pairs down the side columns feed the column rows from the joins.

The static IR limit is 2% at 1.25 times the load. Drop scales with current,
so at the load itself it is 1.6%, shared as 0.6% inside a slice and 1.0% from
the taps to the slice pins, which are the two levels' limits. The same split
holds at 1.25 times shift power. Current density stays under 70% of each
layer's DC limit. The inner slices (1 and 2) are farthest from the taps and
set the top's figure.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - interface
     - budget
     - derivation
   * - demodulators into the slice
     - input 4.2 ns
     - the top's 3.9 ns plus 0.3 ns for the wire from the west pins, which are beside the slice's own
   * - slice to framer
     - output 4.6 ns
     - the top's 4.3 ns plus 0.3 ns for the wire to the east pins
   * - slice south-edge ports
     - input 3.65 ns, output 2.75 ns
     - the top's measured share with 0.35 ns added (section Speed grade 130 MHz); half the period, 4.35 ns, up to 1.2.1
   * - all slice ports in shift
     - 25 ns
     - against the slice's own test clock
   * - SRAM read
     - about 0.3 ns left at 7.692 ns (+0.25 ns in r41), 1.3 ns at 8.695 ns
     - clock to ``B_DOUT`` is about 6.5 ns at slow, so the capture registers sit within 40 um of the pins

Hold into the macros is about 0.8 ns on data and mask pins and 0.4 ns on
enables at slow. Hold buffers stay under 8% of cell area, counted by
function: every delay cell wherever it stands, and every cell that a hold
repair inserted or turned into a delay cell.

The slice is built for the loads and slews that the top puts on its pins,
since the top's wires to slices 1 to 3 pass over the slices below. Its
south-edge and scan inputs are driven into a load that gives 1.35 ns of
slew, the worst of the four instances in the routed top (1.08 ns in run r18)
with a quarter added. Its south-edge and scan outputs carry 0.55 pF, the
heaviest wire and pins that the routed top hangs on a slice output
(0.491 pF on ``u_slice3/st_peak[5]`` in run r20) with 12% added. Release 1.0
built them for 0.42 pF, the worst of r18 (338 fF) with a quarter added,
which nine outputs of the r20 top exceeded. The demodulator inputs get
0.26 ns and the framer outputs 20 fF, since the top's side-column buffers
stand beside those pins. Every input but the clock has an antenna diode
beside its port buffer, because a long top wire reaches the slice's gates
only through the pin.

Speed grade 130 MHz
-------------------

Release 1.3 runs the core clock at 130 MHz (7.692 ns) at the slow corner, with
every other target unchanged and on release 1.2's outline, pins, macro and
slice places, power grid and channels. The setup uncertainty stays at 0.261
ns, now 3.4% of the period, and hold at 0.05 ns. The period is set once, in
``constraints/speed_grade.tcl``, which every mode's constraints of both levels
read, together with every bound of one core period (the reset, the scan ports
in func and capture, and the crossings to ``pclk`` and ``tck``). The benches
and the design files take it from there, and ``make check-period`` compares
each of them with it.

The trial of release 1.2.1 at 7.692 ns (run r41) decides what changes. On
1.2.1's own layout the slice missed at ``bist_en`` (-0.39 ns) and on the
pointer update (-0.49 ns flat). Laid out anew with only the period changed,
every group met in sign-off, in the flow and flat, so release 1.3 keeps
1.2.1's RTL and flow settings. Each group's margin is taken as the worst of
the three timers:

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - group
     - worst (r41)
     - budget at 7.692 ns
   * - demodulator inputs
     - +1.37 ns (top)
     - the top's 3.9 ns outside, 3.5 ns left for the port buffer, the wire to the slice pin and the slice's early register; the slice takes them at 4.2 ns
   * - framer outputs
     - over +1.2 ns
     - the top's 4.3 ns outside; the slice gives 4.6 ns
   * - slice south edge
     - +0.08 ns (slice)
     - the top's share measured, with 0.35 ns added (below)
   * - one-cycle pointer update
     - +0.31 ns or more
     - 7.43 ns for 31 cells from ``head_index`` to ``u_align``
   * - macro read
     - +0.25 ns
     - clock to ``B_DOUT`` about 6.5 ns at slow; the capture registers stand at the pins, with no cell between
   * - clock-gating enables
     - +0.57 ns
     - a leaf register's enable has 7.692 - 0.26 - 0.7 - 0.1 = 6.6 ns; ``bist_hold`` carries the south-edge input budget
   * - crossings to ``pclk`` and ``tck``
     - over +4 ns
     - one core period, 7.692 ns, as before one period of the faster clock

Hold does not move with the period, but the repairs for the faster clock
resize the drivers in front of it. It is judged in every mode at slow and
fast, by sign-off at each level and by the flat check: r41 gave +0.078 ns in
the slice, +0.040 ns in the top and +0.057 ns flat, each at fast. The macros'
data and address pins, which need about 0.8 ns of hold at slow, keep the
flow's extra 0.1 ns of hold uncertainty at their clock pins.

At-speed capture needs no change of its own. The controller passes two
pulses of the functional clock, so launch and capture lie one core period
apart at whatever period the tester drives ``clk``, and the capture
constraints time them at 7.692 ns. Shift stays at 20 MHz with the groups'
edges 10 ns apart, and the APB side at 50 MHz.

Slice south edge
~~~~~~~~~~~~~~~~

Up to release 1.2.1 the slice gave each south-edge port half the period,
4.35 ns, to the top. Kept at 7.692 ns, the whole cut of 1.003 ns would land
on the slice, whose ``bist_en`` path to the macros' ``B_BIST_MEN`` then has
+0.08 ns at best (r41), while the top uses far less than half. Moving the
macros' clock later is no way out: it takes the macro read path below zero.

The split is therefore taken from the top as laid out. The flat check
measures the top's share of each south-edge pin of each slice
(``check-sta-share``): for an input, the late arrival at the slice's first
cell counted from the slice's mean clock arrival, and for an output, that
reference plus one period less the required time at the slice's last cell.
On release 1.2.1's layout (the build of run r38) the worst input share was 3.26 ns
(``cfg_wdata`` into slices 2 and 3, which reach farthest up the die) and the
worst output share 2.38 ns (``st_peak`` of slice 3). Each budget is that
figure with 0.35 ns added for a layout that changes:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ports
     - top's share (budget)
     - slice keeps
     - measured top share
   * - south-edge inputs
     - 3.65 ns
     - 4.04 ns
     - 3.26 ns on 1.2.1's layout, 3.15 ns on r41's fresh layout
   * - south-edge outputs
     - 2.75 ns
     - 4.94 ns
     - 2.38 ns on 1.2.1's layout, 2.16 ns on r41's fresh layout

The budgets stand in ``constraints/speed_grade.tcl`` beside the period, the
slice's constraints take them as the south edge's external delays, and the
flat check judges the top against them on every build. Both sides of the
split err on the safe side: the measured input share already holds the top's
last driver and wire, which the slice's constraints count again behind their
driving cell, and the measured output share holds the setup uncertainty that
the slice also takes. The slice's scan
inputs and test controls take the input budget in the flow constraints, as
they took the south edge's before.

Power
~~~~~

Dynamic power grows with the clock. Scaled from release 1.2.1 (23.39 mW per
slice and 96.97 mW for the block, r36) by 8.695 / 7.692, the estimate is
26.4 and 109.6 mW against release 1.2's budget of 27.7 and 119.6 mW. The
slice has less than 5% to spare on that estimate, and a layout sized for the
faster clock switches more capacitance, so the figure that counts is the one
that sign-off measures on the layout with the workload at 7.692 ns: 26.44
and 109.51 mW (run r42). The IR limit of 2% at 1.25 times the load applies
to that load.

History
-------

Release 1.0 (commit ``f55c295``, signed off in run r20) is the first
implementation. In it the SRAM enables follow the scan state through shift
and capture, so a scan test reads and writes the buffers at random and can
change ``BIST_EN`` while a port is enabled. The buffers' content is lost, and
a core reset after the test restores operation.

Release 1.1 holds every SRAM enable low while ``test_mode`` is 1 (section
SRAMs in scan test), so the buffers keep their words through a scan test and
the macro's rule on ``BIST_EN`` holds in every mode. It is an ECO on the
routed 1.0 layout with ten cells per slice, and the slice's outputs are built
for 0.55 pF in place of 0.42 pF (section Timing budgets). Ports, registers
and pins are those of 1.0. So is the test protocol, except that the core
reset that follows a scan test is asserted before ``clk`` starts again.

Release 1.2 puts the register groups that hold at the workload behind clock
gates (section Clock gating): 16 gates in each slice and 21 in the top. The
function, the ports, the registers seen from the APB and the test protocol
are those of 1.1. Both levels were laid out anew from the new RTL inside
1.1's outline, pins, macro places, power grid and channels.

Release 1.2.1 changes the layout only, on 1.2's RTL, outline, pins, macro
and slice places, power grid and channels. Releases 1.0 to 1.2 counted as
hold buffers only the cells named ``hold*``; counted by function, the top of
1.2 held 8.64% of its cell area in hold and delay cells, over the limit of
8% (run r34). The controller's slice muxes now stand in the islands and the
slices' demodulator input registers on an early branch (section Clock
tree), the port column of the demodulator inputs takes plain buffers, and
the top holds 5.23% (run r35).

Release 1.3 is the 130 MHz speed grade (section Speed grade 130 MHz): the
core clock at 7.692 ns on 1.2.1's RTL, outline, pins, macro and slice places,
power grid and channels. The RTL, the function and both fixed latencies are
unchanged; the constraints take the period from one file, the slices' south
edge is split from the top's measured share, and both levels were laid out
anew (runs r41 and r42).

Release 1.4 corrects the lock rule (section Clean measurements). In releases
1.0 to 1.3 a window over a diversity buffer not read since the last clear was
measured against zeros, and a header that agrees with 0 could lock diversity
at a wrong lag when it came back; the bench of record r40 showed it
(``check-survivors`` with ``+inverted``), and the plan's review found that a
measurement also outlived an outage of the branch that it measured (row E1).
A measurement now locks only on words that both branches delivered, with no
outage between its frame start and the one that applies it. Ports, pins,
latencies, ``LAGS`` and the throughput are unchanged. The change is an ECO on
release 1.3's routed slice (run r46), signed off in run r47.

Release 1.5 mends seven faults of 1.4 seen at the ports: a one-word fragment
hid the next frame start codeword, a restart could send a frame twice or miss
one by a cycle, a selected branch that came back in mid-frame lost codewords
or jumped frames, a core reset lowered ``BIST_EN`` against the macro's rule, a
``presetn`` in a configuration transfer wrote reset values, a core reset
cleared the snapshot registers under an APB read, and the TAP updated on the
wrong edge. The rules above (sections Ingress, Read side, Selection, Clean
measurements, Cycle rules, Lock state, Resets, Configuration transfer,
Counters and snapshot) are those of 1.5. Ports, pins, latencies, ``LAGS`` and
the throughput are unchanged, and both levels were laid out anew (runs r50 and r52).
