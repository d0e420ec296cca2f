r34: hold cells of release 1.2 by cell function, and where the top's come from
==============================================================================

Releases 1.0 to 1.2 counted as hold buffers only the cells whose instance name
starts with ``hold``. The check now counts by function (commit ``6a2d662``):
every delay cell, whatever its name, and every cell that a hold repair of the
flow inserted or turned into a delay cell, from the record that the flow keeps
beside each final DEF. For 1.2, whose flow kept no record, the record was
written from the ``hold*`` names by ``tests/cases/physical_hold_record_by_name.tcl``.
Both runs below are on the r31 build of ``0d8e2ae`` (release 1.2), whose design
files equal those of ``e7d4a39``.

Count by function
-----------------

The top, from ``checks/physical/hold_buffers.tcl`` on ``hsw_top/final.def``::

    place                            master                    cells        um2       %
    hold repair                      sg13g2_buf_1                529     3839.3    2.12
    hold repair                      sg13g2_buf_2                 31      281.2    0.16
    hold repair                      sg13g2_dlygate4sd1_1         18      261.3    0.14
    hold repair                      sg13g2_dlygate4sd2_1         58      841.9    0.47
    hold repair                      sg13g2_dlygate4sd3_1        337     5503.1    3.04
    other repair (input*)            sg13g2_dlygate4sd2_1          1       14.5    0.01
    other repair (input*)            sg13g2_dlygate4sd3_1          2       32.7    0.02
    other repair (max_length*)       sg13g2_dlygate4sd3_1          1       16.3    0.01
    port column                      sg13g2_dlygate4sd3_1        296     4833.6    2.67
    hold and delay cells 1273, 15623.8 um2, 8.64 % of 180935.6 um2 of standard cells (limit 8 %)
    above the sg13g2_buf_2 that each port-column cell stands for: 12938.5 um2, 7.15 %
    MISS: hold buffers take 8.64 % of the standard-cell area, at or above 8 %

The check fails on the 1.2 top, as it should: the hold-buffer target of the
specification was missed in 1.2, and in 1.0 and 1.1, which had the same port
column. The README's 5.93% counted the 973 ``hold*`` cells only. The slice
comes to 277 cells, 2,892.2 um2, 0.97% (the README gave 0.85%).

The cells named ``input*``, ``rebuffer*``, ``max_length*`` and ``load_slew*``
(23 in the slice, 4 in the top) are buffers that other steps inserted: the port
buffers of ``buffer_ports``, setup repair's rebuffering and ``repair_design``'s
slew and length repair. None was a delay cell in the placed database; the hold
repairs of the clock-tree stage turned 20 of the slice's 23 and all 4 of the
top's into delay cells, and global routing's hold repair the other 3. The flow
now records such resizes with the hold repair's own cells (``9ed288a``).

The hold paths into the slices
------------------------------

Of the top's 1,273 cells, 946 lie on the 296 demodulator inputs, 145 on the 52
scan inputs of the slices and 142 on the framer outputs. The eco stage of
shift-mode hold repair inserted 868 of the 973 ``hold*`` cells. The table is
made by ``runs/r34_port_hold.tcl``, one corner a session as sign-off times it,
on the flow's extracted parasitics. For each input it takes the worst hold path
into its slice pin: the launch reference (the arrival that the input delay of
0.0 ns counts from), the clock at the slice's pin, the hold check of the
slice's timing view, the hold uncertainty less the reconvergence credit, the
port column's cell, the delay of all hold and delay cells on the path (the port
cell among them), and what the path needs of those cells (their delay less the
slack). Medians, with the range over the inputs, in ns:

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 12 12 12 12 12 12

   * - mode, corner
     - inputs
     - reference
     - clock at pin
     - view hold
     - uncertainty less credit
     - port cell
     - hold cells
     - need
   * - shift, fast
     - ``dm_data`` (128)
     - 0.105
     - 0.278
     - 0.147 (0.056 to 0.225)
     - 0.035
     - 0.243
     - 0.509
     - 0.342 (0.227 to 0.438)
   * - shift, fast
     - ``dm_cw_mse`` (128)
     - 0.105
     - 0.278
     - 0.207 (0.169 to 0.227)
     - 0.035
     - 0.238
     - 0.592
     - 0.404 (0.337 to 0.443)
   * - shift, fast
     - other ``dm_*`` (40)
     - 0.105
     - 0.278
     - 0.186
     - 0.035
     - 0.241
     - 0.589
     - 0.392
   * - shift, fast
     - ``scan_in`` (52)
     - 0.105
     - 0.278
     - 0.189
     - 0.035
     - --
     - 0.627
     - 0.166 (-0.211 to 0.335)
   * - shift, slow
     - ``dm_cw_mse`` (128)
     - 0.249
     - 0.656
     - 0.401
     - 0.017
     - 0.543
     - 1.375
     - 0.793
   * - func, fast
     - ``dm_cw_mse`` (128)
     - 0.753
     - 0.444
     - 0.207
     - 0.050
     - 0.238
     - 0.592
     - -0.067 (-0.122 to -0.023)

In the functional and capture modes no demodulator input needs a delay cell:
the top counts them from its own registers, whose tree is balanced against the
slices' registers (reference 0.753 ns at fast, slice registers about 0.41 ns
after their pin at 0.444 ns). Shift is where the delay is needed, and at the
fast corner, since delay cells slow down 2.4 times from fast to slow and the
need only 1.9 times.

The shortfall in shift splits as follows, at fast, for a typical input:

- The clock's share, 0.17 ns. A slice's group clock reaches no register of the
  top, so sign-off's effective constraints give its inputs no reference pin and
  count them from the clock itself, the controller's mux output in the top
  region (``set_input_delay 0.000000 -clock [get_clocks {test_clk1_occ}] -min``
  in sign-off's shift SDC, launch at 0.1012 ns in its hold report). Between
  that reference and the slice's pin stand the trunk's driver, the TopMetal1
  trunk and the slice's clock buffer. Of the 0.17 ns, about 0.02 ns is the 5%
  derates (launch early, capture late).
- The view's share, 0.15 to 0.21 ns. The slice's input registers are clocked
  at the end of its own tree, about 0.41 ns after its pin at fast (1.0 ns at
  slow; all of 1.2's port registers lay within 0.044 ns of the slice's mean).
  The view's hold check is that latency less the input path inside the slice
  (input buffer and wire, 0.05 to 0.35 ns) and the flop's negative hold time.
- The budget's share, 0.035 ns: the minimum input delay of 0.0 ns, the hold
  uncertainty of 0.05 ns less 0.015 ns of reconvergence credit.

Each input then took the port column's 0.24 ns and, from hold repair, another
0.27 to 0.35 ns, 0.1 ns above its need at the median: hold repair's own margin
of 0.02 ns and the steps between the library's delay cells. The scan inputs
hold 0.63 ns of cells where the shift mode needs 0.17 ns. The flow constraints
count them from the test clock's port, 0.105 ns (fast) and 0.249 ns (slow)
before the shift mode's reference, which explains part of that; the rest was
not traced.

What followed
-------------

r35: the slices' demodulator input registers move to an early branch of the
slice's tree, the controller's mux for each slice moves in front of its slice,
the port column's delay cells become plain buffers, and the flow constraints
count the slices' scan ports from the mux as shift does.
