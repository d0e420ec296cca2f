Starogard-HSW interface
=======================

This document gives what is seen at the ports and registers of ``hsw_top``
and of its hardened partition ``hsw_slice``. It is written so that a
testbench can be built from it alone. The behaviour behind the ports is in
the specification, which this document follows.

Carrier ``c`` (0 to 3) is handled by slice instance ``u_slice<c>``. Branch
``b = 2*c + k`` is the main (``k`` = 0) or diversity (``k`` = 1) demodulator
of carrier ``c``. A bus that carries one field per branch holds branch ``b``
in bits ``[W*b + W-1 : W*b]``.

Top ports
---------

All functional data ports are synchronous to ``clk`` and sampled or launched
on its rising edge. Budgets count from the mean clock arrival at the port
registers.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 14 48

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 130 MHz (7.692 ns)
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``dm_data``
     - in
     - 128
     - ``clk``, 3.9 ns
     - payload word of each branch
   * - ``dm_valid``
     - in
     - 8
     - ``clk``, 3.9 ns
     - ``dm_data`` of the branch holds a word in this cycle
   * - ``dm_frame_start``
     - in
     - 8
     - ``clk``, 3.9 ns
     - with ``dm_valid``: first word of a frame (also a codeword start)
   * - ``dm_cw_start``
     - in
     - 8
     - ``clk``, 3.9 ns
     - with ``dm_valid``: first word of a codeword
   * - ``dm_cw_end``
     - in
     - 8
     - ``clk``, 3.9 ns
     - with ``dm_valid``: last word of a codeword; qualifies pass and MSE
   * - ``dm_cw_pass``
     - in
     - 8
     - ``clk``, 3.9 ns
     - with ``dm_cw_end``: syndrome check passed
   * - ``dm_cw_mse``
     - in
     - 128
     - ``clk``, 3.9 ns
     - with ``dm_cw_end``: mean-squared-error sum of the codeword, unsigned
   * - ``fr_data``
     - out
     - 64
     - ``clk``, 4.3 ns
     - output word of each carrier
   * - ``fr_valid``
     - out
     - 4
     - ``clk``, 4.3 ns
     - ``fr_data`` of the carrier holds a word
   * - ``fr_frame_start``
     - out
     - 4
     - ``clk``, 4.3 ns
     - with ``fr_valid``: first word of a frame
   * - ``fr_cw_start``
     - out
     - 4
     - ``clk``, 4.3 ns
     - with ``fr_valid``: first word of a codeword
   * - ``fr_cw_pass``
     - out
     - 4
     - ``clk``, 4.3 ns
     - with ``fr_cw_start``: the codeword's pass flag, from the branch it comes from; 0 on the codeword's other words
   * - ``fr_branch``
     - out
     - 4
     - ``clk``, 4.3 ns
     - with ``fr_valid``: the codeword's branch on each of its words, 0 for main, 1 for diversity
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asserted asynchronously
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``pstrb``
     - in
     - 12, 1, 1, 1, 32, 4
     - ``pclk``, 8 ns
     - APB4 request
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - ``pclk``, 8 ns
     - APB4 response
   * - ``tck``
     - in
     - 1
     -
     - TAP clock, at most 20 MHz
   * - ``trst_n``
     - in
     - 1
     -
     - TAP reset, active low, asserted asynchronously
   * - ``tms``, ``tdi``
     - in
     - 1, 1
     - ``tck``, 25 ns
     - TAP inputs, sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - 1
     - ``tck``, 25 ns
     - TAP output, launched on the rising edge of ``tck`` (see below)
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional use, 1 for scan shift and capture; 1 also holds every SRAM enable low (section SRAMs in scan test)
   * - ``scan_en``
     - in
     - 1
     - dead period
     - 1 to shift, 0 to capture (with ``test_mode`` = 1)
   * - ``test_clk``
     - in
     - 5
     -
     - shift clocks, 20 MHz: bit 0 for the top's group, bit ``c+1`` for slice ``c``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 61, 61
     - ``test_clk``, 25 ns
     - scan chains (table below)

Inputs are driven by ``sg13g2_buf_4`` and outputs load 20 fF.

Scan chains
~~~~~~~~~~~

``scan_in[8:0]`` and ``scan_out[8:0]`` are the top's own chains, shifted by
``test_clk[0]``. Slice ``c`` has 13 chains, on ``scan_in[9 + 13*c + i]`` and
``scan_out[9 + 13*c + i]`` for ``i`` = 0 to 12, shifted by ``test_clk[c+1]``.
Every chain holds at most 250 flops and ends on a flop with a reset, so that
every ``scan_out`` is known while the core is in reset. The chains are
stitched during layout; the delivered scan definition file lists their order. Before stitching, the
RTL ties every ``scan_out`` bit low.

SRAMs in scan test
~~~~~~~~~~~~~~~~~~

While ``test_mode`` is 1, the SRAM wrappers hold every enable pin of the
eight macros low, whatever the chains hold. ``test_mode`` reaches each slice
at its own ``test_mode`` port, and there it gates both of the slice's macros:

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - macro
     - buffer of
     - pins held low while ``test_mode`` is 1
   * - ``u_slice<c>.u_sram_main.u_ram``
     - branch ``2*c``
     - ``A_MEN``, ``B_MEN``, ``A_BIST_MEN``, ``B_BIST_MEN``
   * - ``u_slice<c>.u_sram_div.u_ram``
     - branch ``2*c + 1``
     - ``A_MEN``, ``B_MEN``, ``A_BIST_MEN``, ``B_BIST_MEN``

Each pin gets its enable and not ``test_mode``, from the rise of
``test_mode`` to its fall: through shift, both capture pulses and every
change of ``scan_en`` between them. ``test_mode`` changes only while ``clk``,
``pclk`` and all five test clocks are low, so no macro clock edge meets an
enable while it changes. The macros' other inputs still follow the chains,
and the macros ignore them.

After a scan test each buffer holds the words that it held when
``test_mode`` rose, and its read data hold the last word read before then,
so a capture that observes them sees that word. The registers hold shifted
data. Before functional use the tester lowers ``test_mode`` with every clock
stopped, asserts ``rst_n`` and ``presetn`` before ``clk`` and ``pclk`` start
again, and releases them as at power-up. The block then starts as after any
reset: the configuration is replayed, ``core_ready`` rises, and each ingress
waits for a frame start before it writes. Memory BIST may also run after
that reset, and it writes every word before reading it.

Demodulator input rules
~~~~~~~~~~~~~~~~~~~~~~~

Each branch must keep to these rules for the carrier to be switched
hitlessly. A branch that breaks them is treated as failed (specification,
section Lock state) and is not harmed otherwise.

- A codeword holds 64 to 256 words. Every word belongs to a codeword.
- A frame holds at least 512 words and starts with a codeword.
  ``dm_frame_start`` comes only with ``dm_cw_start``; a frame start without a
  codeword start is taken as both.
- The first 32 words of each frame are its header. The header carries the
  frame alignment word and a frame count, so the headers of frames that
  differ do not match.
- ``dm_cw_end`` comes with the last word of the codeword, and
  ``dm_cw_pass`` and ``dm_cw_mse`` with it.
- Main and diversity carry the same frames. Their arrival delay may differ
  by up to 64 words either way.
- ``dm_valid`` may drop in any cycle, and the gaps need not match between
  the branches.

Framer output
~~~~~~~~~~~~~

``fr_valid`` is high for each output word, at most one per cycle. Gaps in
``fr_valid`` follow gaps in the input. Words come in whole codewords, each
from one branch, in the order in which the demodulators delivered them: no
word is skipped or repeated while the branch that is switched to is locked
and aligned. ``fr_cw_pass`` is valid with ``fr_cw_start``, and
``fr_branch`` with every word. A word leaves on ``fr_data`` four cycles after
its read pointer advances.

A branch is locked only on a measurement whose header window both branches
delivered in full, with no outage between the frame start that opened the
window and the one that applies it (specification, section Clean
measurements). Two cases follow for software and the framer:

- A branch that stops and comes back is locked again only on a window that
  opens after its return and after the read side has crossed the gap that
  its stop left in its buffer. With ``coarse_en`` 1 it takes a coarse step at
  the next frame start of the selected branch, so it can be switched to from
  the frame after; with ``coarse_en`` 0 it stays unlocked until a later
  window may lock.
- After a restart, a branch that trails by ``d`` > 0 words is first locked on
  the second frame's window, because main's words before the first frame
  start were never read. ``SLICE_STATUS`` then shows the branch unlocked with
  a peak that may reach ``PEAK_MIN``.

A selected branch that stops does not take the other branch's lock away, so
the switch at the first codeword that it lacks is hitless. If it comes back
in mid-frame, it sends its codewords up to the gap in its buffer, and an
aligned other branch takes over at the first codeword that it lacks. A
restart never sends a codeword twice (specification, section Selection).

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, with one
departure: ``tdo`` changes on the rising edge of ``tck``, one half period
earlier than the standard asks. The tester samples each bit at the next
rising edge of ``tck``, so the bit order is unchanged. Outside Shift-DR and
Shift-IR ``tdo`` is 0. There is no boundary-scan register.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 56

   * - instruction
     - code
     - DR length
     - data register
   * - IDCODE
     - ``0001``
     - 32
     - ``0x1485_3001``: version 1, part ``0x4853``, manufacturer field 0 (set at chip integration), bit 0 = 1. Selected in Test-Logic-Reset.
   * - MBIST_CTRL
     - ``1000``
     - 1
     - Update-DR with bit 0 = 1 starts a memory BIST run if none is running, from the falling edge of ``tck`` in Update-DR; 0 does nothing. Capture loads 0.
   * - MBIST_STATUS
     - ``1001``
     - 10
     - Capture loads ``{fail[7:0], done, busy}`` (busy in bit 0). Update does nothing.
   * - BYPASS
     - ``1111`` and every other code
     - 1
     - Capture loads 0.

Capture-IR loads ``0101``. ``trst_n`` or five ``tms`` ones put the TAP in
Test-Logic-Reset with IDCODE selected; a BIST run that is under way completes.

APB registers
-------------

The APB slave is APB4 with one wait state: ``pready`` is 0 in the first cycle
of each access phase and 1 in the second. Addresses are byte addresses and
every register is 32 bits wide at a multiple of 4. ``pstrb`` selects the bytes
written. Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 10 52

   * - address
     - register
     - access
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4853_0100``
     - identity and version
   * - ``0x004``
     - ``STATUS``
     - RO
     - 0
     - [0] ``core_ready``: core out of reset and configuration replayed; [1] ``cfg_busy``: configuration transfers pending; [2] ``snap_busy``: snapshot pending; [8] ``bist_busy``; [9] ``bist_done``; [10] ``bist_fail_any``; [23:16] ``bist_fail``, one bit per buffer, bit ``b`` for branch ``b``
   * - ``0x008``
     - ``SNAPSHOT``
     - RW
     - 0
     - write [0] = 1: copy the status and counters of all slices into the snapshot registers; with [1] = 1 as well, clear the counters in the same cycle. Reads 0. ``STATUS.snap_busy`` shows a pending snapshot.
   * - ``0x100 + 0x40*c + 0x00``
     - ``CTRL``
     - RW
     - 1
     - [0] ``coarse_en``: coarse alignment enabled
   * - ``0x100 + 0x40*c + 0x04``
     - ``FILL_TARGET``
     - RW
     - 328
     - [8:0] target fill ``T`` in words (64 to 445)
   * - ``0x100 + 0x40*c + 0x08``
     - ``PEAK_MIN``
     - RW
     - 448
     - [9:0] least correlation peak for lock, in agreeing bits out of 512; only a clean measurement locks (section Framer output)
   * - ``0x100 + 0x40*c + 0x0C``
     - ``HYSTERESIS``
     - RW
     - 2
     - [15:0] MSE margin that the other branch must beat
   * - ``0x100 + 0x40*c + 0x10``
     - ``SILENCE``
     - RW
     - 64
     - [9:0] cycles without a word after which a branch counts as stopped (at least 16)
   * - ``0x100 + 0x40*c + 0x20``
     - ``SLICE_STATUS``
     - RO
     - 0
     - snapshot: [0] selected branch; [1] locked; [2] aligned; [4:3] running, bit ``k`` for branch ``k``; [14:8] lag, two's complement: the last lag error, kept while the branch is not locked, 0 after a core reset, a BIST run or ``RUN`` = 0; [25:16] peak of the last completed measurement, whether or not it may lock, kept across restarts, ``RUN`` = 0 and BIST runs, 0 after a core reset
   * - ``0x100 + 0x40*c + 0x24``
     - ``ERR_MAIN``
     - RO
     - 0
     - snapshot: failing codewords received on main
   * - ``0x100 + 0x40*c + 0x28``
     - ``ERR_DIV``
     - RO
     - 0
     - snapshot: failing codewords received on diversity
   * - ``0x100 + 0x40*c + 0x2C``
     - ``ERR_OUT``
     - RO
     - 0
     - snapshot: failing codewords sent to the framer
   * - ``0x100 + 0x40*c + 0x30``
     - ``SWITCHES``
     - RO
     - 0
     - snapshot: changes of the selected branch

Counters are 32 bits wide and stop at ``0xFFFF_FFFF``. The configuration
registers (``CTRL`` to ``SILENCE``) are the master copy, which lives in the
APB domain; the slices hold copies of it (specification, section
Configuration).

``pslverr`` is 1, and a write has no effect, for:

- an address that the table does not list, including one with ``paddr[1:0]``
  not 0;
- a write to a read-only register;
- ``SNAPSHOT``, ``SLICE_STATUS``, ``ERR_*`` and ``SWITCHES`` while
  ``core_ready`` is 0 (the core is in reset or not yet configured), or while a
  snapshot is pending.

A ``pslverr`` read returns 0 on ``prdata``. After a core reset alone
``SLICE_STATUS``, ``ERR_*`` and ``SWITCHES`` read the last snapshot taken
before it, and after ``presetn`` they read 0, each until the next snapshot. Configuration registers accept
reads and writes at any time, also while the core is in reset.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - read and write of one buffer address in one cycle
     - never happens: the read side reads a buffer only while it holds at least one unread word, so the read address is never the write address
   * - configuration write during a replay
     - the master copy takes the write at once; the register is sent to the slices again after the replay, so the slices end with the written value
   * - two writes to one register before the first is sent
     - only the later value is sent; the order of transfers between registers is free
   * - configuration write while the carrier runs
     - the slice takes a written value in each advance that reads the selected branch's frame start, and in every cycle while ``RUN`` is 0 or, after a restart, until its first codeword is taken; the read side and the selector use it from the second cycle after (specification, section Configuration)
   * - scan test while the buffers hold words
     - the buffers keep them, since every SRAM enable is low while ``test_mode`` is 1; the registers do not, so the core is reset before functional use and the words are not read again
   * - memory BIST start during traffic
     - the slices are held for the run: words are dropped, ``fr_valid`` is 0; afterwards each slice starts again as after a core reset, with its configuration kept. Counters keep counting what they see.
   * - second BIST start while one runs
     - ignored
   * - APB access while the core is in reset
     - configuration registers work; core-side registers answer with ``pslverr``
   * - counter snapshot in the cycle of an increment
     - the snapshot holds the value before the increment; the counter takes the increment (after a clear it reads 1)
   * - APB read of ``ID``, ``STATUS`` or a configuration register during a snapshot
     - served normally

Slice ports
-----------

``hsw_slice`` is hardened once and placed four times. Its ports on the west
edge are the demodulator bits of its carrier, on the east edge the framer
bits, and on the south edge everything else. All are synchronous to ``clk``.
The south-edge ports are registered on both sides of the boundary.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock from the top's clock controller; raw core reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls; ``test_mode`` = 1 holds the four enables of both macros low
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13, 13
     - scan chains of the slice
   * - ``dm_data``, ``dm_valid``, ``dm_frame_start``, ``dm_cw_start``, ``dm_cw_end``, ``dm_cw_pass``, ``dm_cw_mse``
     - in
     - 32, 2, 2, 2, 2, 2, 32
     - the carrier's two branches, bit layout as at the top with ``k`` for ``b``
   * - ``fr_data``, ``fr_valid``, ``fr_frame_start``, ``fr_cw_start``, ``fr_cw_pass``, ``fr_branch``
     - out
     - 16, 1, 1, 1, 1, 1
     - the carrier's output
   * - ``cfg_sel``, ``cfg_wr``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 4, 16
     - configuration write: when ``cfg_sel`` and ``cfg_wr`` are 1, register ``cfg_addr`` takes ``cfg_wdata``
   * - ``st_selected``, ``st_locked``, ``st_aligned``, ``st_running``, ``st_lag``, ``st_peak``, ``st_ready``
     - out
     - 1, 1, 1, 2, 7, 10, 1
     - status; ``st_ready`` is 1 when the slice accepts words (out of reset, configured, not held)
   * - ``ev_err_main``, ``ev_err_div``, ``ev_err_out``, ``ev_switch``
     - out
     - 1 each
     - one-cycle events: a failing codeword received on main or diversity, a failing codeword started on the output, a change of the selected branch
   * - ``bist_hold``, ``bist_en``, ``bist_port``, ``bist_we``, ``bist_re``, ``bist_addr``, ``bist_data``, ``bist_clear``
     - in
     - 1, 1, 1, 1, 1, 9, 1, 1
     - memory BIST command, the same for all slices
   * - ``bist_fail``
     - out
     - 2
     - sticky compare failure of each buffer, bit ``k`` for branch ``k``

Slice configuration addresses on ``cfg_addr``: 0 ``CTRL``, 1 ``FILL_TARGET``,
2 ``PEAK_MIN``, 3 ``HYSTERESIS``, 4 ``SILENCE``, 7 ``RUN`` (bit 0; written 1 by
the top at the end of each replay). Other addresses are ignored.
