r35: release 1.2.1 layouts, the hold delay of the slices' inputs cut at its cause
================================================================================

r34 found the top's hold cells on the paths into the slices in shift, sized
at the fast corner, with 0.17 ns of the clock between the shift budget's
reference and the slice's pin and the slice's whole tree behind it. These
layouts take 1.2's RTL, outline, pins, macro and slice places, grid and
channels, and change the flow only. Each step was a full layout of both
levels from the step before (about one minute a level with eight threads),
judged by the flow's reports, the new hold-cell count and
``runs/r34_port_hold.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 6 44 25 25

   * - step
     - change
     - top: hold and delay cells by function
     - slice
   * - 1.2
     - r34, on the r31 build
     - 1,273 cells, 15,623.8 um2, 8.64%
     - 277, 0.97%
   * - a
     - The slice's demodulator input registers hang on an early branch of its tree (``c574a18``), and the top's port column takes the plain port buffer ``sg13g2_buf_2`` for every demodulator input, as for the framer outputs.
     - 897, 12,069.4 um2, 6.70%
     - 251, 0.95%
   * - b
     - Each slice's mux of the clock controller stands in the island in front of the slice, with the core and test clocks brought up on trunks of their own (same commit).
     - 867, 9,950.2 um2, 5.62%
     - as a
   * - c
     - Trial: the scan inputs' first flops on the early branch too. 7 of each slice's 13 lie behind clock gates, which the branch would bypass, so they stayed; the other 6 moved. The top's count did not change, and this was not kept. The first version of the branch script had moved the gated ones too, which the run's log showed; the script now leaves a gated register where it is.
     - 907, 9,917.5 um2, 5.62%
     - 278, 0.99%
   * - d
     - The flow constraints count the slices' scan ports from the controller's output for each slice, as shift does (``66480ed``).
     - 817, 9,128.2 um2, 5.19%
     - as a
   * - e
     - The hold repairs also record the buffers that they turn into delay cells (``9ed288a``), and the early branch's cells and nets are named apart (``4cc488f``): the first sign-off of this layout stopped in its power check, whose netlist reader refused a cell and a wire of one name.
     - 826, 9,197.2 um2, 5.23%
     - 251, 2,835.9 um2, 0.95%

Step e is the layout that r36 signs off.

The slice's early branch
------------------------

``flow/cts.tcl`` finds the registers whose data comes from a ``dm_*`` port
through buffers only (74 in each slice, the two ingress units' port
registers), takes them off their leaves and hangs them on two trunk buffers
(``sg13g2_buf_16``) on the tree net four buffer levels above their leaves,
with ten leaf buffers (``sg13g2_buf_8``) of up to eight registers each, two
levels fewer than the rest of the tree. Sign-off's rule for port registers
bounds how early they may be, 0.5 ns from the mean. Sign-off's clock check on
this layout (r36)::

    port_skew/func/slow_1p08V_125C/clk 0.36022 ns (at most 0.5), u_ingress_main.port_data[3]$_DFF_PP0_/CLK at 0.7003, mean 1.06
    port_skew/func/fast_1p32V_m40C/clk 0.13308 ns (at most 0.5), u_ingress_main.port_data[3]$_DFF_PP0_/CLK at 0.3162, mean 0.4493

The slice pays for it inside: the paths from the early registers to the
registers they feed lose the same time for hold, so the slice's worst hold
at fast is now ``u_ingress_div.port_data[10]`` to ``a_din[10]``, +0.038 ns
by sign-off, and they gain it for setup (``u_ingress_div.port_frame`` to
``u_align.above[1]`` +0.818 ns to +1.310 ns at slow, on the flow's
parasitics). The demodulator inputs' own setup inside the slice goes from
+2.637 ns to +2.401 ns against the slice's budget of 4.2 ns.

The controller's muxes in the islands
-------------------------------------

In 1.2 each slice's mux sat in the top region, and its output went through a
driver, a TopMetal1 trunk and the slice's clock buffer to the slice's pin.
In shift the slice's ports count from that mux output, so the trunk stood
between the reference and the registers. ``flow/floorplan_hsw_top.tcl`` now
places the mux, fixed, in the island in front of its slice, beside the clock
buffer, and gives each of its inputs (the gated core clock and the slice's
test clock) a driver in the region's top row and a trunk of its own. The
reference moves to the island (0.155 to 0.236 ns at fast over the four
slices), 0.09 ns before the slice's pin. The functional clock reaches the
slice through the same number of cells as before; the sign-off clock checks
and the flat insertion and skew are in r36.

Paths into the slices
---------------------

``runs/r34_port_hold.tcl`` on this layout, shift at fast, medians (range) in
ns; compare r34:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 16 12 12 12 12

   * - inputs
     - reference
     - clock at pin
     - view hold
     - uncertainty less credit
     - port cell
     - hold cells
     - need
   * - ``dm_data`` (128)
     - 0.186
     - 0.273
     - 0.035 (-0.065 to 0.167)
     - 0.024
     - 0.045
     - 0.255
     - 0.096 (-0.004 to 0.233)
   * - ``dm_cw_mse`` (128)
     - 0.186
     - 0.273
     - 0.157 (0.137 to 0.167)
     - 0.024
     - 0.043
     - 0.341
     - 0.221 (0.198 to 0.232)
   * - other ``dm_*`` (40)
     - 0.186
     - 0.273
     - 0.155
     - 0.024
     - 0.043
     - 0.321
     - 0.219
   * - ``scan_in`` (52)
     - 0.186
     - 0.273
     - 0.191
     - 0.024
     - --
     - 0.368
     - 0.158

The clock's share fell from 0.17 to 0.09 ns, the view's from 0.15 to 0.21 ns
to 0.04 to 0.16 ns. What is left is the view's share of the ``dm_cw_mse``
and control inputs, whose registers stand near the west edge with short
input paths, the budget's share, and the steps of the library's delay cells:
the ``dm_data`` paths hold 0.255 ns of cells where they need 0.096 ns, most
of them one ``sg13g2_dlygate4sd3_1`` (0.24 ns) from hold repair. Why the
repair took that cell and not a smaller one was not traced.

Hold and delay cells by place, top, from ``make check-hold-buffers``::

    hold repair                      sg13g2_buf_1                426     3091.7    1.76
    hold repair                      sg13g2_buf_2                 37      335.7    0.19
    hold repair                      sg13g2_buf_4                  1       14.5    0.01
    hold repair                      sg13g2_dlygate4sd1_1         44      638.7    0.36
    hold repair                      sg13g2_dlygate4sd2_1         41      595.1    0.34
    hold repair                      sg13g2_dlygate4sd3_1        275     4490.6    2.55
    other repair (hold*)             sg13g2_dlygate4sd1_1          1       14.5    0.01
    other repair (load_slew*)        sg13g2_dlygate4sd3_1          1       16.3    0.01
    hold and delay cells 826, 9197.2 um2, 5.23 % of 176018.6 um2 of standard cells (limit 8 %)

The one delay cell named ``hold*`` that no hold repair recorded was inserted
by a repair of the global-route stage other than hold repair (five such in
the slice, all at the clock-tree stage); the check counts it by its master.

Flow figures, slow corner, flow parasitics: the slice's setup WNS went from
+0.457 ns to +0.513 ns and its hold WNS at fast from +0.055 ns to +0.062 ns;
the top's from +1.707 ns to +2.120 ns and +0.056 ns to +0.055 ns. ``make
check-abstract`` passes on both levels, and ``make check-floorplan`` on both.

Not done: the scan inputs' first flops stay at the end of the tree (step c),
and the ``dm_data`` inputs keep the delay cell's step above their need.
