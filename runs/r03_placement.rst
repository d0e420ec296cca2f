r03: both levels placed at LAGS = 34
====================================

Commit ``f07d725``, ``make place LEVEL=hsw_slice`` and then ``LEVEL=hsw_top``
with 8 threads, 2 min 34 s for both with the pictures and the slice's
equivalence check. Timing is at the slow corner with 5% OCV, 3% setup
uncertainty and 0.05 ns hold uncertainty, scan flops and clock gates in
place, before the clock tree (ideal clocks).

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - figure
     - ``hsw_slice``
     - ``hsw_top``
   * - setup WNS / TNS
     - +0.714 / 0 ns
     - +1.609 / 0 ns
   * - hold WNS (ideal clocks, no hold repair yet)
     - -0.355 ns
     - +0.083 ns
   * - utilization
     - 51.78% at the floorplan, 53.2% placed
     - top region 60%
   * - global route overflow (congestion estimate)
     - 2 tracks
     - about 2,200 tracks
   * - components in the placed DEF
     - 16,466
     - 9,296
   * - scan chains
     - 13, at most 209 flops (2,710)
     - 9, at most 184 flops (1,652)

Both levels are inside the target of -0.43 ns (5% of the period) with
margin. The slice's worst register paths start at the descriptor FIFO's head
index (``u_ingress_main.head_index``) and end at the read pointers and the
selector's MSE compare, 28 to 36 cells deep, with 1.19 ns to spare. The SRAM
read data reaches its capture registers with 1.15 ns to spare; those
registers sit in the 20 um channel under the macros' pin edge. The top's
worst paths are ``rst_n`` and ``test_mode`` climbing to slices 2 and 3, with
2 ns or more to spare.

::

   setup WNS 0.714 ns
   setup TNS 0.000 ns
   1.194   36 (  5)  u_ingress_main.head_index[1]$_DFFE_PP0P_/Q -> u_align.read_ptr[8]$_DFF_PP0_/D
   1.208   31 (  6)  u_ingress_div.head_index[1]$_DFFE_PP0P_/Q -> u_select.better[0]$_DFF_PP0_/D

The slice's equivalence check (``make equiv``) proves the placed, stitched
netlist equal to the RTL with ``scan_en`` held at 0. The floorplan and scan
check passes 577 checks on the placed slice, and fails as it should on a
copy with a mirrored macro and a demodulator pin on the south edge.

.. image:: hsw_slice_placed.png

.. image:: hsw_top_placed.png

Open at the top: the congestion estimate overflows by about 2,200 tracks.
Of its 572 congested cells, 318 lie within 300 um of the west edge and 239
within 220 um of the east edge, at the heights of ``u_slice0`` and
``u_slice1``, and 15 in the top region. The
south-edge signals of slices 1 to 3 (configuration, status, events, BIST and
scan) leave the top region and climb past the slices below them, on TopMetal1
above the slices and in the 20 um side margins. TopMetal1 joins of the supply
across the channels also take tracks there. Nothing was routed in this run, so
this is the routing stage's first problem; spreading each slice's south pins
toward the margins, or feeding the signals through the slices, are the two
fixes to try there. The hold figures are before any hold repair and with
ideal clocks, so they say little yet.
