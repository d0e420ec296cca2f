r28: where release 1.1's power goes
====================================

Release 1.2 is to bring the block's functional power 15% below release
1.1's. Before choosing any gate we split 1.1's sign-off power by class, unit
and register group, and measured how often each register group loads new
data in the bench's workload run.

The power figures come from sign-off's own power check, run again alone
(``signoff run signoff/hsw_slice_eco.toml --only power`` and the top's, each
with its own ``--out``) on r26's clean build of ``74cba32``. They repeat
r24's figures to the last digit: ``power_mw=32.571`` for the slice and
``power_mw=140.75`` for the block. ``make power-split`` turns the run's
per-instance table and workload activity into the classes below. A
register's clock pin share is what the registers of the same cell draw when
their data, output and scan input never move in the workload (320 such
registers in the slice: 21.5 fJ per clock transition, 4.94 uW at 115 MHz);
the rest of a register's power is counted as data.

Slice, 32.57 mW
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - class
     - mW
     - note
   * - register clock pins
     - 12.40
     - 2,710 scan flops, every clock pin switching on every cycle
   * - register data
     - 3.76
     - mostly the delay lines, whose words change every cycle
   * - macros
     - 9.58
     - two SRAMs, a write and a read on nearly every cycle
   * - clock tree
     - 4.01
     - 489 buffers and inverters
   * - logic
     - 2.82
     -

By unit: ``u_corr`` 11.91 mW, each SRAM 4.79, the slice's own buffers and
tree 4.52, each ingress 1.96, ``u_egress`` 0.75, ``u_regs`` 0.70,
``u_bist_collar`` 0.58, ``u_align`` 0.55, ``u_select`` 0.07.

Top, 140.75 mW
--------------

The four slices count 130.28 mW, taken from the slice's own figure. The top's
own 10.47 mW are 7.32 mW of register clock pins (1,509 flops, almost no data
moves), 2.37 mW of clock tree and 0.77 mW of logic. By unit:
``u_counters`` 5.58 mW (counts 2.57, snapshots 2.96), the top's own buffers
and tree 3.63, ``u_apb_regs`` 0.59, ``u_cfg_sync`` 0.27, ``u_mbist`` 0.21.

Load duty at the workload
-------------------------

``make load-duty`` binds a monitor into every slice and the top and runs
the bench's workload (``+test=workload``) on the RTL of ``84747c9``, which
is release 1.1. Over 24,270 ``clk`` cycles it counts, per register group
(the registers of one ``always_ff`` block), the cycles in which any bit
changes and the cycles in which the block's own load term is true. The
correlator's frames are 603.5 words long on average (513 to 728), and a
word is shifted on every cycle. The four slices agree within 0.1%; the table
gives their mean.

.. list-table::
   :header-rows: 1
   :widths: 26 8 9 11 10 36

   * - group
     - bits
     - changed %
     - load term %
     - power (mW)
     - gate in 1.2
   * - ``u_corr`` main delay line
     - 544
     - 100
     - 100
     - 4.54
     - none: loads on every shift, and a window reads words from 16 shifts before its frame start
   * - ``u_corr`` diversity line
     - 272
     - 100
     - 100
     - 2.16
     - yes, narrowed: read only from a frame start's shift to the end of its window, 49 shifts a frame (8.1%)
   * - ``u_corr`` tap sums
     - 340
     - 5.41
     - (none)
     - 1.41
     - yes, on ``group_add`` (5.3%)
   * - ``u_corr`` diversity copies
     - 80
     - 99.95
     - 100
     - 0.68
     - yes, narrowed: read only after a window pair (5.3%)
   * - ``u_corr`` search stages
     - 150
     - 5.41
     - (none)
     - 0.66
     - yes, narrowed: read once a window (0.17%)
   * - ingress FIFO entries, each
     - 296
     - 1.28
     - 1.28
     - 1.20
     - yes, on push, completion or status
   * - ``u_bist_collar`` capture
     - 64
     - 100
     - (none)
     - 0.43
     - yes, narrowed: compared only in BIST (0%)
   * - ``u_bist_collar`` command, pipes, fail
     - 27
     - 0
     - (none)
     - 0.14
     - yes, on the incoming command
   * - ``u_regs`` pending configuration
     - 47
     - 0
     - 0
     - 0.23
     - yes, on the write strobe
   * - ``u_regs`` active configuration
     - 46
     - 0
     - 0.17
     - 0.23
     - yes, on ``apply``
   * - ``u_regs`` port and status registers
     - 49
     - 0 and 0.24
     - (none)
     - 0.25
     - none: a one-cycle strobe or event must be taken (review finding P1)
   * - ingress registers beside the entries, both branches
     - 240
     - 100 (port, write, frame)
     - 100
     - 1.47
     - none: the port, write and frame registers load on every word
   * - ``u_align`` and ``u_egress``
     - 187
     - 100 (pointers, data)
     - (none)
     - 1.22
     - none: pointers and data move on every word
   * - ``u_counters`` counts
     - 528
     - 0.46
     - 0.46
     - 2.57
     - yes, one gate per counter
   * - ``u_counters`` snapshots
     - 600
     - 0
     - 0
     - 2.96
     - yes, one gate per slice
   * - ``u_mbist`` sequencer and command bus
     - 39
     - 0
     - 0
     - 0.09
     - yes, on ``start`` or ``busy``

Groups that hold but take no gate: the small ones in ``u_align`` (lock
state, 9 bits, and the last measurement, 12 bits), ``u_select`` (13 bits),
``u_egress``'s slot state (21 bits), the ingress FIFO pointers (8 bits) and
the top's configuration transfer (69 bits over both clocks), where a gate
would cost nearly what it saves, and the APB register file's configuration
copy (184 bits on ``pclk``, 0.39 mW), which is left for a later release. The
top's registers of the slices' status and events (112 bits) are port
registers that load every cycle, like the slice's (P1).

The RTL of release 1.2 gates the groups marked yes (specification, section
Clock gating). What was not measured: the workload is the only activity, so
a traffic pattern with shorter frames opens the correlator's gates more
often (49 shifts a frame, whatever the frame's length).
