Starogard-HSW integration notes
===============================

``hsw_top`` is the block that the chip receives. It is a rectangle of
1,758.24 x 2,657.34 um in IHP SG13G2, with four copies of the hardened slice
``hsw_slice`` stacked south to north in R0 over the top region, which holds
the APB register file, counters, TAP, memory BIST and clock controller. The
slice is delivered with it as its partition. The chip does not place the
slice, but needs its views to time the top hierarchically and to check the
top's layout against its netlist.

Every figure below comes from run r20, the build of commit ``f55c295``,
unless it names another run or the specification. Commit ``a90ca97`` adds
only a check of the project and builds the same files. Two builds from clean
clones gave routed DEF, netlists and parasitics of both levels equal byte for
byte to the working build (r21). Behaviour at the ports and the registers is
in the interface document, and the reasons behind the figures are in the
specification.

These notes are for release 1.5, which mends seven faults of release 1.4
seen at the ports, with both levels laid out anew and nothing changed at the
pins: section Changes in release 1.5 lists what is new for the chip, with the
figures of run r52, which built it from a clean checkout. Release 1.5 is
commit ``1b73fc9``, which run r53 built from a clean checkout with the same
figures. Release 1.4 (commit ``3666608``) corrects the lock rule
(specification, section Clean measurements) by an ECO on release 1.3's slice
layout, and section Changes in release 1.4 lists what it changed, with the
figures of run r47. Release 1.3 is the 130 MHz speed grade:
the core clock at 7.692 ns, with new layouts, timing views, constraints and
power figures, and nothing changed at the pins. Section Changes in release
1.3 lists what it changed, with the figures of run r42. Release 1.2.1 changed the layout
of release 1.2 and nothing at the pins: section Changes in release 1.2.1
lists what it changed, with the figures of run r36. Release 1.2 puts the register
groups that hold at
the workload behind clock gates (specification, section Clock gating), which
lowers the block's functional power from 140.75 mW to 96.59 mW at the
workload, and changes nothing at the ports. Both levels were laid out anew
inside release 1.1's abstract: the die, every pin with its order, layer and
shape, the slices' and macros' places, the fixed clock buffers and the supply
wiring are those of 1.1, which ``make check-abstract`` confirms against
1.1's routed DEFs (r30). The netlists, GDS, parasitics and timing views are
new. Section Changes in release 1.2 lists what is new for the chip, with the
figures of run r30. Figures elsewhere in these notes that name r20 or r24
describe 1.0 and 1.1; the outline, pins and grid among them hold for 1.2
too, and the timing, power and IR figures are superseded by that section.
Release 1.1 (ten cells per slice that hold every SRAM enable low while
``test_mode`` is 1) is described in section Changes in release 1.1.

Outline and layers
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - item
     - value
     - source
   * - die of ``hsw_top``
     - 1,758.24 x 2,657.34 um, 1.51:1
     - r20
   * - die of ``hsw_slice``
     - 1,677.60 x 559.44 um
     - r20
   * - slices in the top (lower left corner, R0)
     - ``u_slice0`` at (40.32, 283.50), ``u_slice1`` at (40.32, 873.60), ``u_slice2`` at (40.32, 1,463.70), ``u_slice3`` at (40.32, 2,053.80) um
     - r20
   * - top region, south of the slices
     - 1,748.64 x 211.68 um
     - r20
   * - channels between the slices' edges
     - 30.66 um
     - r20
   * - signal layers
     - slice Metal1 to Metal5, top up to TopMetal1
     - specification
   * - supply layers
     - slice TopMetal1 straps, top TopMetal2 straps over the whole die
     - specification

Each slice holds two SRAM macros of 402.61 x 219.77 um, so the block has
eight. In the slice's frame they sit at the north edge of the east half,
``u_sram_div.u_ram`` at (841.92, 328.33) um and ``u_sram_main.u_ram`` at
(1,264.53, 328.33) um (r20). In the top they are offset by the slice's corner
above.

Pins
----

The positions below were read from the routed DEF files of both levels in
r20. Pins on the west and east edges are Metal3 shapes of 0.72 x 0.20 um on
the die edge, and pins on the south edge are Metal2 shapes of 0.20 x 0.72 um.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 40 24

   * - edge
     - layer
     - pins
     - ports
     - span and closest pitch
   * - west
     - Metal3
     - 296 inputs
     - ``dm_*`` of the eight branches
     - y 585.48 to 2,417.10 um, 0.84 um
   * - east
     - Metal3
     - 84 outputs
     - ``fr_*`` of the four carriers
     - y 558.60 to 2,345.70 um, 0.84 um
   * - south
     - Metal2
     - 127 inputs, 96 outputs
     - APB, TAP, clocks, resets, test controls, 61 scan chains
     - x 40.80 to 1,716.96 um, 0.96 um
   * - south, north
     - TopMetal2
     - 12 taps, strap ends
     - ``VDD``, ``VSS`` (section Supply)
     -

Each demodulator and framer pin stands level with the slice pin that it
feeds, so the pins of one carrier lie beside its slice:

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - carrier
     - slice, y span (um)
     - ``dm_*``, 74 pins, y (um)
     - ``fr_*``, 21 pins, y (um)
   * - 0
     - ``u_slice0``, 283.50 to 842.94
     - 585.48 to 646.80
     - 558.60 to 575.40
   * - 1
     - ``u_slice1``, 873.60 to 1,433.04
     - 1,175.58 to 1,236.90
     - 1,148.70 to 1,165.50
   * - 2
     - ``u_slice2``, 1,463.70 to 2,023.14
     - 1,765.68 to 1,827.00
     - 1,738.80 to 1,755.60
   * - 3
     - ``u_slice3``, 2,053.80 to 2,613.24
     - 2,355.78 to 2,417.10
     - 2,328.90 to 2,345.70

.. list-table:: South edge of the top
   :header-rows: 1
   :widths: 50 10 40

   * - ports
     - pins
     - x (um)
   * - ``clk``
     - 1
     - 879.36, the middle of the edge
   * - ``test_clk[4:0]``
     - 5
     - 882.72 (bit 1), 884.64, 887.52, 889.44 (bit 4) and 890.40 (bit 0)
   * - ``pclk``
     - 1
     - 905.76
   * - ``rst_n``
     - 1
     - 1,553.76
   * - ``presetn``
     - 1
     - 322.08
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``pstrb``, ``prdata``, ``pready``, ``pslverr``
     - 85
     - 41.76 to 1,716.96
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 5
     - 1,430.88 to 1,448.16
   * - ``scan_en``
     - 1
     - 137.76
   * - ``test_mode``
     - 1
     - 1,584.48
   * - ``scan_in``, ``scan_out``
     - 122
     - 40.80 to 1,687.20, the top's nine pairs and each slice's 13 pairs spread along the edge

Slice
~~~~~

Coordinates are in the slice's frame.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 40 24

   * - edge
     - layer
     - pins
     - ports
     - span and pitch
   * - west
     - Metal3
     - 74 inputs
     - ``dm_*`` of the carrier's two branches
     - y 301.98 to 363.30 um, 0.84 um
   * - east
     - Metal3
     - 21 outputs
     - ``fr_*``
     - y 275.10 to 291.90 um, 0.84 um
   * - south
     - Metal2
     - 55 inputs, 42 outputs
     - ``cfg_*`` (x 150.24 to 553.44 um), ``st_*`` and ``ev_*`` (133.44 to 1,611.84), ``bist_*`` (704.64 to 1,561.44), scan (49.44 to 1,645.44), ``clk`` (839.04), ``rst_n`` (1,578.24), ``test_mode`` (1,595.04), ``scan_en`` (32.64)
     - x 32.64 to 1,645.44 um, 16.80 um
   * - over the core
     - TopMetal1
     - 28 ``VDD``, 27 ``VSS`` straps
     - supply
     - 6 um wide, 60 um pitch, about 537 um long

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 24 40

   * - clock
     - period
     - source
     - relation
   * - ``clk``
     - 7.692 ns (130 MHz) from release 1.3; 8.695 ns (115 MHz) up to 1.2.1
     - the chip's core clock
     - asynchronous to ``pclk`` and ``tck``
   * - ``pclk``
     - 20 ns (50 MHz)
     - the APB bus clock
     - asynchronous to ``clk`` and ``tck``
   * - ``tck``
     - at least 50 ns (20 MHz at most)
     - the tester or the chip's TAP controller
     - asynchronous to ``clk`` and ``pclk``
   * - ``test_clk[4:0]``
     - 50 ns (20 MHz), rising edges at 0, 10, 20, 30 and 40 ns of each period
     - the tester
     - used only with ``test_mode`` = 1, and never together with ``clk`` and ``pclk`` at a register

The constraints allow 0.261 ns of setup uncertainty on ``clk`` (3.4% of
7.692 ns), 3% of the other clocks' periods, and 0.05 ns for hold, and the
chip's clock jitter must fit inside that. The clocks that cross
between ``clk``, ``pclk`` and ``tck`` do so only through two-flop
synchronizers, so the chip may derive them from any sources.

``clk`` and ``pclk`` must keep running at their functional frequencies in
test mode too, because the clock controller cuts the capture pulses from
them. The five test clocks must keep their 10 ns stagger, which the shift of
each group relies on.

Inside the block ``clk`` reaches the registers late, and the port budgets
count from that arrival. The chip should balance its demodulator and
framer registers against it. ``clk`` enters the clock controller, whose four
slice outputs each drive a trunk driver fixed in the top row of the top
region, under the slices' clock pins. The figures below come from the flat
timing check (``check-sta``) and, for the slice alone, from its sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - figure
     - value
     - run
   * - ``clk`` insertion over the whole block (12,205 sinks), flat, slow corner
     - 1.640 to 1.813 ns, skew 0.173 ns
     - r20
   * - ``clk`` insertion over the whole block, flat, fast corner
     - 0.715 to 0.787 ns, skew 0.072 ns
     - r20
   * - ``clk`` at the top's own registers (1,328 sinks), slow corner
     - 1.686 to 1.751 ns
     - r20
   * - latency inside the slice, mean at its port registers, slow corner
     - 0.785 ns, skew 0.077 ns
     - r20
   * - ``pclk`` and ``tck`` insertion, slow corner
     - 0.961 to 1.066 ns and 0.365 to 0.375 ns
     - r20


Resets
------

Each reset can be asserted alone, and the specification (section Resets)
gives what a reset of one domain alone does. The three have no required
order of release.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - reset
     - clock
     - what the chip must do
   * - ``rst_n``
     - ``clk``
     - Assert at any time. Release at any time while ``clk`` runs, since the top and each slice release it through two-stage synchronizers. After the release the configuration is replayed to the slices, and ``STATUS.core_ready`` rises when it is done.
   * - ``presetn``
     - ``pclk``
     - Assert at any time. Release on a ``pclk`` edge within the APB input budget of 8 ns, because it reaches the APB registers without a synchronizer and is timed for recovery and removal.
   * - ``trst_n``
     - ``tck``
     - Assert at power-up, or give five ``tms`` ones. Release against ``tck`` within the TAP budget of 25 ns. A ``trst_n`` held low keeps the TAP in Test-Logic-Reset, and memory BIST then cannot be started.

At power-up we expect all three resets low while the supplies and clocks
settle, with ``test_mode`` and ``scan_en`` at 0. Software should read
``STATUS.core_ready`` before it uses the snapshot and counters. In test mode
the reset synchronizers are bypassed, and the tester must change ``rst_n``,
``presetn`` and ``trst_n`` only while all clocks are stopped.

Scan, capture and TAP
---------------------

The block has 61 chains in five shift groups. The scan definition file lists
the order of each chain.

.. list-table::
   :header-rows: 1
   :widths: 14 18 24 44

   * - group
     - shift clock
     - ``scan_in``, ``scan_out`` bits
     - flops per chain, as shifted in the gate-level run (r20)
   * - top
     - ``test_clk[0]``
     - 0 to 8
     - 190, 162, 162, 190, 190, 190, 190, 190, 188
   * - slice ``c``
     - ``test_clk[c+1]``
     - ``9 + 13*c`` to ``21 + 13*c``
     - 209 in twelve chains, 202 in one

The longest chain has 209 flops, so one load or unload takes 209 test clock
cycles (10.45 us at 20 MHz). A test runs in these steps:

1. With ``clk``, ``pclk`` and all five test clocks stopped low, raise
   ``test_mode``. Start ``clk`` and ``pclk`` again and hold ``test_mode`` at
   1 for the whole test.
2. Shift with ``scan_en`` at 1. Each group's ``scan_in`` is sampled and its
   ``scan_out`` launched by the group's test clock, with 25 ns budgets.
3. Stop all five test clocks low, wait 50 ns, lower ``scan_en``, and keep
   the test clocks low with ``scan_en`` at 0 for at least 150 ns. In that
   window the clock controller sends two ``clk`` pulses and two ``pclk``
   pulses.
4. Raise ``scan_en`` with the test clocks still low, wait 50 ns, and shift
   the response out while the next pattern goes in.
5. After the last unload, stop every clock low, lower ``test_mode``, and
   assert ``rst_n`` and ``presetn`` before ``clk`` and ``pclk`` start again.

No clock may have an edge from 50 ns before a change of ``test_mode`` to
50 ns after it. That rule was already in 1.0, and in 1.1 it also protects the
buffers. While ``test_mode`` is 1 every SRAM enable is low, so the buffers
keep their words through the test, and no macro clock edge meets an enable
while ``test_mode`` changes. The reset of step 5 comes before the clocks
start, because the registers hold shifted data, which would otherwise drive
the enables at the first functional edges (interface, section SRAMs in scan
test).

The specification (section At-speed capture) lists what capture leaves
untested. ATPG must use two pulses per channel at the functional periods and
take captures across ``clk`` and ``pclk`` as unknown.

The TAP follows IEEE 1149.1 with the instructions of the interface document,
but ``tdo`` is launched on the rising edge of ``tck``, half a period earlier
than the standard asks. The tester samples it at the next rising edge, so
the bit order is unchanged. If another TAP follows this one in a chain, the
path from ``tdo`` to its ``tdi`` needs a hold check at the chip level,
because both ends act on the same rising edge. ``tdo`` is also driven 0
outside Shift-DR and Shift-IR, where the standard leaves it in high
impedance, so a shared TDO pin needs a multiplexer. The IDCODE manufacturer
field is 0 and is a constant of the RTL, so setting it rebuilds the block.

Port budgets, loads and drive
-----------------------------

Budgets count from the mean clock arrival at the block's port registers, with
a minimum delay of 0. At the top's ports, inputs are assumed to be driven by
``sg13g2_buf_4``, and outputs to load 20 fF.

.. list-table:: Top
   :header-rows: 1
   :widths: 34 16 16 34

   * - ports
     - clock
     - budget
     - modes
   * - ``dm_*``
     - ``clk``
     - input 3.9 ns
     - func, capture
   * - ``fr_*``
     - ``clk``
     - output 4.3 ns
     - func, capture
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata[15:0]``, ``pstrb[1:0]``, ``presetn``
     - ``pclk``
     - input 8 ns
     - func, capture
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - output 8 ns
     - func, capture
   * - ``tms``, ``tdi``, ``trst_n``
     - ``tck``
     - input 25 ns
     - all
   * - ``tdo``
     - ``tck``
     - output 25 ns
     - all
   * - all ports
     - test clock of the group whose registers it meets
     - 25 ns
     - shift
   * - ``rst_n``
     - none
     - asserted asynchronously
     - all
   * - ``test_mode``, ``scan_en``
     - none
     - static, changed only in the dead period
     - all

``pwdata[31:16]`` and ``pstrb[3:2]`` are not read inside the block, since no
writable field lies above bit 15.

The cells that meet the pins inside the top, read from r20's routed netlist,
are these. Each demodulator input meets a ``sg13g2_dlygate4sd3_1`` delay cell
fixed in the side column beside its pin, and on seven ``dm_data`` inputs
(bits 7, 35, 49, 55, 86, 95 and 109) a hold cell (``sg13g2_buf_1``,
``sg13g2_buf_2`` or ``sg13g2_dlygate4sd2_1``) stands in front of it in the
same column. Each framer output is driven by a ``sg13g2_buf_2`` in the side
column. ``prdata``, ``pready``, ``pslverr``, ``tdo`` and ``scan_out`` are
driven by ``sg13g2_buf_1``.

.. list-table:: Slice
   :header-rows: 1
   :widths: 40 16 16 28

   * - ports
     - clock
     - budget
     - modes
   * - ``dm_*`` (west)
     - ``clk``
     - input 4.2 ns
     - func, capture
   * - ``fr_*`` (east)
     - ``clk``
     - output 4.6 ns
     - func, capture
   * - ``cfg_*`` and ``bist_*`` inputs (south)
     - ``clk``
     - input 4.35 ns
     - func, capture
   * - ``st_*``, ``ev_*`` and ``bist_fail`` outputs (south)
     - ``clk``
     - output 4.35 ns
     - func, capture
   * - all ports
     - ``clk``, carrying the group's test clock
     - 25 ns
     - shift

The slice's budgets are its share of the top's. The top registers each
south-edge port on its side, so each level has half the period there.

The slice is built for the wires that the top hangs on its south-edge and
scan ports, which cross the slices below on TopMetal1. Every input is driven
by ``sg13g2_buf_4``. For setup, a load on the port gives a slew a quarter
above the worst that the top delivered in r18, and hold is timed with the
bare driver.

.. list-table:: Loads and slews at the slice pins
   :header-rows: 1
   :widths: 44 56

   * - ports
     - assumed in the slice's constraints
   * - ``cfg_*``, ``bist_*`` inputs, ``scan_in``
     - 1.35 ns of slew for setup
   * - ``dm_*``
     - 0.26 ns of slew for setup
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - the bare driver
   * - ``st_*``, ``ev_*``, ``bist_fail``, ``scan_out``
     - 0.55 pF (0.42 pF in 1.0)
   * - ``fr_*``
     - 20 fF

Each slice input except ``clk`` meets a port buffer with an
``sg13g2_antennanp`` diode beside it. The south-edge outputs are driven by
``sg13g2_buf_4``, the scan outputs by ``sg13g2_buf_4`` (``scan_out[1]`` by
``sg13g2_buf_2``), and the framer outputs by ``sg13g2_buf_1``.

In the r20 top the slice inputs receive at most 1.126 ns of slew at the slow
corner (``cfg_addr[3]`` of ``u_slice0`` and ``u_slice1``, flat timing check).
The top's extracted wire on a slice output reaches 0.491 pF
(``u_slice3/st_peak[5]``). Release 1.0 assumed 0.42 pF, which nine outputs
exceeded. Release 1.1 assumes 0.55 pF, the 0.491 pF with 12% added, in the
slice's flow constraints and in its sign-off. The 1.0 port buffers meet it,
so none was resized. The flow's slew, capacitance and fanout check after the
ECO is clean (r23), and sign-off's electrical check passes (r24).

Supply
------

The chip feeds the block through twelve TopMetal2 tap pins, three per net on
each of the north and south edges. Each is 10 x 10 um, on the end of the
TopMetal2 strap of its net nearest 0.17, 0.5 and 0.83 of the die width. They
are the only sources in the top's IR analysis, so all twelve must be
connected.

.. list-table:: Supply taps of the top, r20
   :header-rows: 1
   :widths: 20 12 26 20 22

   * - pins
     - net
     - x of the centre (um)
     - y span (um)
     - current at functional load (mA)
   * - ``VDD_S0``, ``VDD_S1``, ``VDD_S2``
     - ``VDD``
     - 305.40, 905.40, 1,445.40
     - 0 to 10
     - 15.2, 23.3, 22.8
   * - ``VDD_N0``, ``VDD_N1``, ``VDD_N2``
     - ``VDD``
     - 305.40, 905.40, 1,445.40
     - 2,647.34 to 2,657.34
     - 13.3, 21.0, 21.6
   * - ``VSS_S0``, ``VSS_S1``, ``VSS_S2``
     - ``VSS``
     - 275.40, 875.40, 1,475.40
     - 0 to 10
     - 13.9, 22.8, 21.6
   * - ``VSS_N0``, ``VSS_N1``, ``VSS_N2``
     - ``VSS``
     - 275.40, 875.40, 1,475.40
     - 2,647.34 to 2,657.34
     - 13.4, 22.6, 23.0

The positions come from the routed DEF and the flow's tap report. The
TopMetal2 straps are 10 um wide and run the full height of the die, 29
``VDD`` straps from x = 65.40 um and 28 ``VSS`` straps from x = 95.40 um,
each net at a 60 um pitch. Each strap also ends in a 10 x 2 um pin of its
net on the north and south edges. The chip may join these too, but the
block's analysis counted only the taps. Inside the top, TopMetal1 joins tie
the straps of each net together east to west, with a 4 um pair in each
channel and two pairs 6.5 um wide and 2 um apart in each of the south and
north margins. The core reaches to 3.78 um from the south and north die
edges to make room for them.

The slice has no taps. Its supply pins are its TopMetal1 straps, and the
top's TopMetal2 straps stand over them and are joined to them along their
length.

The block draws 140.72 mW at the testbench's workload, each slice 32.564 mW
and the top's own cells 10.465 mW (sign-off's power at the typical corner).
The currents per tap come from the top's functional IR run of
``make check-physical``. It solves the grid at this load itself, scales only
the reported drops to 1.25 times, and writes the current of every grid
segment and via. We summed, for each tap, the currents
of the segments and vias that join a node inside its TopMetal2 pin to the
rest of the grid. The six taps of a net carry 117.27 mA together, which is
the 140.72 mW at 1.2 V. The taps at 0.17 of the width carry the least. At
1.25 times the load the largest tap carries 29.2 mA.

The static IR limit of the block is 2% at 1.25 times the load, which is 1.6%
at the load itself. It is shared between the levels, because their drops
add. The table gives each level's worst drop at 1.25 times the load from
``check-physical``:

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - part of the path
     - limit
     - functional load
     - shift load
   * - inside a slice
     - 0.75%
     - 0.0826%
     - 0.0174%
   * - taps to the slice pins
     - 1.25%
     - 0.5853%
     - 0.1316%
   * - chip grid up to the taps
     - none
     - not part of the block
     - not part of the block

The whole 2% is allotted inside the block, from the taps to the cells, so the
chip's grid has no share of it. The chip must hold the nominal supply at the
taps, or count its drop to them against the chip's supply budget. From a tap
to a slice's cells the block uses at most 0.668% of its 2% at functional load
(0.0826% plus 0.5853%, both on ``VSS``, an upper bound since the two worst
points need not lie on one path) and 0.149% in shift. The slice's sign-off
run reads the same slice drop, 0.0661% at the load itself against its 0.6%.

Current density reaches 56.29% of the DC limit at functional load, in the
TopVia2 array where the north tap's ``VSS`` strap meets the margin's joins,
and 12.83% at shift load, against the limit of 70%.

Density fill
------------

The GDS of both levels holds no metal or Activ fill, so the chip's fill must
cover the whole block. Without fill the kit's DRC deck found the slice under
its minimum densities on these layers (r09, on the routed slice of r06).
Neither level was measured again on r20.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - layer
     - slice without fill
     - kit's window
   * - Activ
     - 33.31%
     - 35 to 55%
   * - Metal1
     - 25.52%
     - 35 to 60%
   * - Metal2
     - 12.38%
     - 35 to 60%
   * - Metal3
     - 15.33%
     - 35 to 60%
   * - Metal4
     - 11.54%
     - 35 to 60%
   * - Metal5
     - 12.38%
     - 35 to 60%
   * - TopMetal1
     - 18.90%
     - 25 to 70%
   * - TopMetal2
     - 0%
     - 25 to 70%

Over the slices the top adds its TopMetal1 wires and its TopMetal2 straps,
and the top's own densities have not been measured. The chip's fill should
keep these keep-outs, which our fill for the slice (``make fill``, r09) used:

- No fill on any layer over the eight SRAM macros or within 3 um of them.
- No Activ fill over any standard cell.

That fill is written apart from the delivered GDS, because the slice's
TopMetal1 fill would lie under the top's wires. The parasitics contain no
fill, so the coupling that the chip's fill adds has not been timed. The
setup margins it must fit in at the slow corner are +2.114 ns for the top
alone and +0.408 ns flat over the block, on a path inside the slice (r20).
In release 1.1 the flat margin is the same, +0.408 ns (r24).

Antennas
--------

Inside each level the router left no antenna violation, and the slice passed
sign-off's antenna check. Each of the slice's 128 inputs other than ``clk``
has an ``sg13g2_antennanp`` beside its port buffer. The slice's abstract
carries antenna areas on all 192 signal pins, gate and diffusion area on
those 128 inputs (2.0154 um2 of diffusion each), the driver's diffusion
area on the outputs and the gate area on ``clk``. The top places no diode on
the net of any of its 603 signal pins, so the chip's wire to a top pin is
protected only by what stands behind it. The chip must check its wires to
the pins with the areas of the abstract and add diodes on its side where
they fail.

Across the slice boundary, ``make check-antenna`` runs a strict copy of the
kit's antenna deck on the top's GDS with the slices merged in, crediting a
diode or driver only from the layer that joins it to the gate. On r20 it
found no violation. The worst cumulative ratio is 178.66 of 200 (89.3%) on
Metal4, Metal5, TopMetal1 and TopMetal2, on a repeater of the top region
(``max_length64``, ``sg13g2_buf_2``, at 1,169.71, 252.25 um).

SRAM macros
-----------

The wrapper ``hsw_sram_512x16`` ties ``A_DLY`` and ``B_DLY`` of each
``RM_IHPSG13_2P_512x16_c2_bm_bist`` to 1, as the macro's datasheet requires,
and in r20's routed slice each of these pins has its own ``sg13g2_tiehi``.
The array supply pin ``VDDARRAY!`` is joined to ``VDD`` with the macro's
``VDD!``, so the chip has no separate array supply to provide. The macros
take ``BIST_EN`` only next to cycles without an access, which the BIST collar
ensures in functional use and the enable gates ensure in scan test.

In release 1.1 each of the four enable pins of a macro is driven by a
``sg13g2_nor2b_1`` (``eco_idle_<macro>_<pin>``, for example
``eco_idle_u_sram_main_u_ram_A_MEN``). Its inverted input takes the enable,
and its other input takes ``test_mode`` through one ``sg13g2_dlygate4sd3_1``
per macro (``eco_test_mode_u_sram_main_u_ram`` and
``eco_test_mode_u_sram_div_u_ram``), which hangs on the output of the slice's
``test_mode`` port buffer. The cells stand in free sites 26 to 37 um south of
the macros' pin edge, below the pins that they drive (r23). The flow times
``test_mode`` at the core clock, as in 1.0, and a plain ``sg13g2_buf_2`` in
place of the delay cell left the new paths 0.155 ns short of hold at fast
(r23).

The slice's timing views of 1.1 carry these paths, so the setup and hold
constraints of its ``test_mode`` pin against ``clk`` now include the paths to
the macros' enables. Sign-off and the top's mode constraints hold
``test_mode`` constant by case analysis, so the chip needs only to keep it
static and change it while every clock is stopped.

A simulator that reads the slice's SDF at slow reports two infeasible
negative timing-check pairs per slice, one per macro, none at fast and none
in the top, in 1.0 and 1.1 alike. They are the address checks
``$setuphold(posedge X_CLK &&& X_RW_ACCESS, X_ADDR)`` on ``A_ADDR``,
``B_ADDR``, ``A_BIST_ADDR`` and ``B_BIST_ADDR``, 36 bits per macro. Their
negative setup and positive hold limits for rising and falling data cannot
all be met with one delayed clock, and miss by 0.004 to 0.047 ns. On
``A_ADDR[5]`` at slow, for example, setup is -0.6337 ns rising and -0.5097 ns
falling, and hold 0.7441 ns and 0.6129 ns. The simulator then takes the
negative setup limits as 0 and keeps the hold limits, so an address change
within the negative setup limit after the macro clock (0.35 ns to 0.70 ns,
by pin and edge) is flagged and goes to X,
where the Liberty would let it pass. This is stricter than the Liberty and
never looser, and the data pins keep their negative limits. No timed run
reached that window (no timing-check violation in any timed run of r20 or
r24), so these pairs hide no miss.

Views
-----

``make handoff LEVEL=hsw_top`` gathers the views of the top in
``build/handoff/hsw_top`` and of the slice in ``build/handoff/hsw_slice``
(``make handoff LEVEL=hsw_slice`` makes the slice's alone). Release 1.0's
hand-off is made so from commit ``f55c295``, and release 1.1's (below) from
commit ``74cba32``, where its rule was ``make handoff-eco``. Each folder also
holds a README with the corners, the scan chains and the test protocol, the
commit it was built from (``SOURCE``), and ``MANIFEST.sha256`` with the
checksum of every other file.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - GDS
     - the routed level, with the kit's cells and SRAMs merged in, and for the top the slices' GDS, without fill
   * - DEF
     - the routed layout
   * - routed netlist
     - Verilog of the routed level
   * - netlist with power pins
     - the same with ``VDD`` and ``VSS`` connections, for LVS
   * - LEF abstract
     - outline, pins, obstructions and the antenna areas behind each signal pin
   * - Liberty
     - timing views at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, SRAMs at -55 C)
   * - SPEF
     - parasitics of the routed level, extracted by OpenRCX with the flow's nominal rules, one file per corner with the capacitance scaled by 1.12 (slow), 1.0 (typical) and 0.88 (fast) and the resistance as extracted
   * - SDC
     - one file per mode (func, shift, capture) and corner, written by the timer from the project's constraints on the routed level, self-contained, with clocks propagated and each port budget referred to the register clock pin nearest the mean arrival
   * - scan definitions
     - JSON with every chain traced through the routed netlists, flop by flop in shift order, with its ports, test clock and the test protocol
   * - view check
     - ``views_check.rpt``, the abstract and the timing views held against the netlist and the flow's settings

On r20 the slice's view check passed, and ``handoff-check``, which times the
delivered files afresh in every mode and corner, agreed with the committed
constraints in all nine sessions. With the delivered parasitics the slice's
worst setup at slow is +0.344 ns and its worst hold at fast +0.041 ns.

At commit ``74cba32`` the hand-off of release 1.1 is written by ``make
handoff LEVEL=hsw_top`` into ``build/eco/handoff/``, with the same views, and
``make handoff-check LEVEL=...`` times it afresh. It holds the ECO'd slice
with its abstract and timing views, the top's 1.0 layout on that slice with
timing views of its own written afresh, parasitics extracted from each
level's DEF, and the constraints of 1.1. Its ``SOURCE`` files name release
1.1, and the hand-off stops if the delivered slice netlist lacks any of the
ECO's ten cells. The scan chains are those of 1.0. With the delivered
parasitics of 1.1 the slice's worst setup at slow is +0.322 ns (func) and its
worst hold at fast +0.041 ns (shift), by ``make handoff-check-eco`` (r24).

The hand-off of release 1.2 is written by ``make handoff LEVEL=hsw_top`` into
``build/handoff/`` from the tree's build, with the same views. On r31's build
(run r32) both levels' view checks passed, and ``make handoff-check`` agreed
with the committed constraints in all nine sessions of each level. With the
delivered parasitics the slice's worst setup at slow is +0.420 ns and its
worst hold at fast +0.053 ns, and the top's +1.705 ns and +0.054 ns.

Changes in release 1.5
----------------------

Release 1.5 changes behaviour in corner cases, and nothing at the pins
(release notes, Release 1.5). For the chip this means:

- A carrier whose selected branch stops and comes back in mid-frame keeps
  its output whole when the other branch is aligned: the selected branch's
  codewords up to the gap go out, and the other branch takes over at the
  first codeword that the selected one lacks.
- A restart never sends a codeword twice, and it takes a frame start that
  becomes ``T`` words old in the first idle cycle.
- A core reset during a memory BIST run keeps the macros' ``BIST_EN`` rule;
  ``BIST_EN`` falls at the second ``clk`` edge in the reset.
- ``presetn`` during a configuration transfer no longer writes reset values
  into slice 0.
- After a core reset alone, ``SLICE_STATUS``, ``ERR_*`` and ``SWITCHES`` read
  the last snapshot taken before it; after ``presetn`` they read 0 until the
  next snapshot.
- A BIST start from the TAP takes effect at the falling edge of ``tck`` in
  Update-DR, so it also starts when the tester stops ``tck`` low there. The
  instruction is updated at the falling edge in Update-IR.
- Every scan chain ends on a flop with a reset, so every ``scan_out`` is known
  while the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 26 62 12

   * - item
     - release 1.5
     - run
   * - ports, pins, outline, abstract
     - unchanged (``make check-abstract`` passes on the 1.5 DEFs)
     - r52
   * - layouts
     - both levels laid out anew from ``rtl/`` with 1.4's floorplan, pins and constraints; slice 14,419 cells at synthesis, 302,580 um2 of cell area, 53.90% utilization
     - r52
   * - timing
     - slice +0.257 ns setup at slow and +0.078 ns hold at fast; the top with the slices' views +1.073 ns and +0.015 ns; the block flat +0.324 ns setup at slow and +0.062 ns hold at fast
     - r52
   * - power at the workload
     - slice 25.42 mW, block 105.46 mW at 130 MHz (budget 27.7 and 119.6)
     - r52
   * - scan definitions
     - new chains from the new layouts (``scan_chains.txt``), at most 212 flops; chain count, ports and the test protocol are unchanged
     - r52
   * - timing views and hand-off
     - written by ``make handoff`` on r52's build and checked by ``make handoff-check``
     - r52

Changes in release 1.4
----------------------

Release 1.4 changes when a branch locks, and nothing at the pins. A branch is
locked only on a correlation window whose words both branches delivered, with
no outage between the window's frame start and the one that applies it
(interface, section Framer output). For the chip this means:

- A diversity branch that stops and comes back is locked again only on a
  window measured after its return. With ``coarse_en`` 1 it takes a coarse
  step at the selected branch's next frame start; with 0 it stays unlocked
  until a later window may lock. Releases up to 1.3 could lock it on the
  window from before its outage, 128 words off in the review's case, and
  switch to words of another frame.
- A selected branch that fades keeps the other branch's lock, so the switch
  away from it is as hitless as before.
- After a restart, a branch that trails by some words locks one frame later
  than before (the specification's start-up example aligns at frame 7).

.. list-table::
   :header-rows: 1
   :widths: 26 62 12

   * - item
     - release 1.4
     - run
   * - ports, pins, outline, abstract
     - unchanged; ``make check-abstract`` passes on the 1.4 DEFs, and the top's netlist, placement and wiring are 1.3's (sign-off's frozen check)
     - r47
   * - slice layout
     - 1.3's with 81 cells added (15 of them scan flops in the slice's own chains, at most 217 flops) and 2 removed; every other cell unmoved, 145 nets touched
     - r46
   * - timing views and abstract
     - new for the slice, each corner written in a session of its own; the top with the slices' views has +1.248 ns of setup at slow and +0.040 ns of hold at fast (shift), and the block timed flat +0.310 ns and +0.055 ns; flat insertion 1.609 to 2.227 ns at slow, skew 0.618 ns
     - r47
   * - power at the workload
     - slice 25.36 mW, block 105.16 mW at 130 MHz (budget 27.7 and 119.6); lower than 1.3's 26.44 and 109.51 mW because the bench's workload is now timed in core cycles, not because of the layout
     - r47
   * - scan definitions
     - the slice's chain list gains the 15 flops (``scan_chains.txt``); chain count, ports and the test protocol are unchanged
     - r46

Changes in release 1.3
----------------------

Release 1.3 runs the core clock at 130 MHz (7.692 ns) on release 1.2.1's RTL,
ports, outline, pins, macro and slice places, grid and channels (``make
check-abstract`` against 1.1's routed DEFs, r42). Both levels were laid out
anew for the new period. For the chip:

.. list-table::
   :header-rows: 1
   :widths: 26 62 12

   * - item
     - release 1.3
     - run
   * - ports, pins and their behaviour
     - unchanged; the RTL is 1.2's
     - r42
   * - core clock
     - ``clk`` at 7.692 ns at the slow corner, with 0.261 ns of setup uncertainty; in capture the controller's two pulses come one such period apart. ``pclk``, ``tck`` and the test clocks are unchanged
     - r42
   * - port budgets at the block's pins
     - unchanged in ns: demodulators 3.9 ns, framer 4.3 ns, APB 8 ns, scan and TAP 25 ns, each counted from the clock's arrival at the registers that the port meets
     - r42
   * - constraints
     - every mode's core clock and core-period bound at 7.692 ns, from ``constraints/speed_grade.tcl``; the hand-off's SDC files are written from them
     - r42
   * - timing views
     - new for both levels, from the 1.3 layouts; the top with the slices' views has +1.248 ns of setup at slow (the demodulator inputs) and +0.041 ns of hold at fast (shift)
     - r42
   * - power at the workload (sign-off, typical corner)
     - slice 26.44 mW, block 109.51 mW at 130 MHz (1.2.1 at 115 MHz: 23.39 and 96.97; budget 27.7 and 119.6)
     - r42
   * - static IR and current density at the new load
     - 0.039% in a slice and 0.338% in the top at the workload; current density 48.06% of the DC limit at a north tap's TopVia2
     - r42
   * - clock insertion and skew, flat
     - 1.609 to 2.165 ns at slow, skew 0.557 ns; 0.691 to 0.935 ns at fast
     - r42
   * - hold and delay cells by function
     - slice 0.98%, top 5.11% of cell area
     - r42

Inside the block the slice's south edge is now split from the top's measured
use of it, 3.65 ns for the top on the inputs and 2.75 ns on the outputs, in
place of half the period; this changes nothing at the block's pins.

Changes in release 1.2.1
------------------------

Release 1.2.1 keeps 1.2's RTL, ports, outline, pins, macro and slice places,
grid and channels (``make check-abstract`` against 1.1's routed DEFs, r36),
and lays both levels out anew to bring the hold cells under the
specification's 8% of cell area counted by function (runs r34 and r35). For
the chip:

.. list-table::
   :header-rows: 1
   :widths: 26 62 12

   * - item
     - release 1.2.1
     - run
   * - ports, pins and their behaviour
     - unchanged
     - r36
   * - cells that meet the demodulator pins
     - each ``dm_*`` pin meets a ``sg13g2_buf_2`` fixed in the side column beside it (1.2: ``sg13g2_dlygate4sd3_1``), as each framer pin does; on 19 inputs hold repair put a delay cell (``sg13g2_dlygate4sd3_1``) between the pin and that buffer. Behind the buffer, hold repair adds one to three cells before the slice pin, most often one ``sg13g2_dlygate4sd3_1`` and one or two ``sg13g2_buf_1``
     - r36
   * - clock controller
     - each slice's output mux stands, fixed, in the island below its slice, beside the slice's clock buffer; the gated core clock and the slice's test clock reach it on two trunks from fixed drivers at the north edge of the top region (1.2: one trunk behind the mux)
     - r35
   * - reference of the slices' ports in shift
     - the group clock at that mux, 0.155 to 0.236 ns after ``test_clk[g]`` at its pin at fast over the four slices (1.2: 0.103 to 0.109 ns, with the mux in the top region); budgets count from there, and the chip's launch of the slices' ``dm_*`` and scan inputs in shift must come no earlier
     - r35
   * - slice timing views
     - new; the 74 registers behind each slice's demodulator inputs are clocked 0.357 ns before the slice's mean arrival at slow and 0.131 ns at fast, so the views' hold checks on ``dm_*`` are smaller and their setup checks larger than in 1.2
     - r36
   * - hold and delay cells by function
     - slice 0.95%, top 5.23% of cell area (1.2, counted the same way: 0.97% and 8.64%)
     - r36
   * - power at the workload (sign-off)
     - slice 23.39 mW, block 96.97 mW (1.2: 23.23 and 96.59)
     - r36
   * - slice sign-off, setup at slow and hold at fast
     - +0.612 ns and +0.047 ns (1.2: +0.580 and +0.082)
     - r36
   * - top sign-off, setup at slow and hold at fast
     - +2.123 ns (the demodulator inputs, 1.2: +1.734) and +0.036 ns in shift (1.2: +0.058)
     - r36

Changes in release 1.2
----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 62 12

   * - item
     - release 1.2
     - run
   * - ports, pins and their behaviour
     - unchanged; every signal pin of both levels on 1.1's layer and place, in 1.1's order
     - r30
   * - outline, macro and slice places, supply grid, channels
     - unchanged from 1.1
     - r30
   * - power at the workload (sign-off, typical corner)
     - slice 23.23 mW (1.1: 32.57), block 96.59 mW (1.1: 140.75); the slices' share is 92.92 mW
     - r30
   * - power in shift (own, from the gate-level shift dump)
     - block 32.18 mW (1.1: 31.93); every clock gate is open in shift
     - r30
   * - static IR at the workload (sign-off)
     - slice 0.039%, top 0.322% (1.1: 0.066% and 0.402%)
     - r30
   * - clock gates
     - 16 ``sg13g2_slgcp_1`` in each slice and 21 in the top, besides the clock controller's two; test enable on ``scan_en``, so every gate is open in shift and follows its enable in capture
     - r29
   * - clock tree, flat over the block
     - insertion 1.876 to 2.100 ns at slow (skew 0.224 ns), 0.808 to 0.899 ns at fast (0.091 ns)
     - r30
   * - slice timing views
     - new; inside the slice the clock reaches its registers 1.0 to 1.12 ns after the clock pin at slow (``make clock-gates``)
     - r30
   * - slice sign-off, setup at slow and hold at fast
     - +0.580 ns and +0.082 ns
     - r30
   * - top sign-off, setup at slow and hold at fast
     - +1.734 ns and +0.058 ns (shift)
     - r30
   * - scan chains
     - 13 per slice (at most 209 flops) and 9 in the top (at most 190), stitched by location again, so their flop order differs from 1.1's; the scan ports are the same
     - r30
   * - test protocol
     - unchanged; capture now also tests the gates' enable logic at speed
     - specification

A chip-level power analysis needs an activity that follows the gates: a
gated register's clock pin toggles only on the cycles in which its gate
opens (specification, section Clock gating; run r28 gives the load duty at
the workload).

Changes in release 1.1
----------------------

Release 1.1 changes the slice and nothing else of the layout. The ECO ran on
the routed 1.0 slice with every 1.0 cell locked, and routed again only the
nets that it touched. Sign-off's frozen check compares each level with its
1.0 DEF.

.. list-table::
   :header-rows: 1
   :widths: 24 64 12

   * - item
     - release 1.1
     - run
   * - SRAM enables in scan test
     - held low while ``test_mode`` is 1, where 1.0 let them follow the scan state; no enable pin rose while ``test_mode`` was 1 in the zero-delay gate-level runs
     - r24
   * - slice cells
     - 10 added per slice, one ``sg13g2_dlygate4sd3_1`` and four ``sg13g2_nor2b_1`` for each macro; none removed, resized or moved
     - r24
   * - slice routing
     - the 17 nets that the ECO touched, 19 in all with the neighbours that the router took along; no router or antenna violation
     - r23, r24
   * - slice outline, pins, pin order, ports, clock tree and placement
     - unchanged, so the abstract's pins are those of 1.0
     - r24
   * - slice timing views
     - new paths from ``test_mode`` to the macros' enables (section SRAM macros)
     - r23
   * - slice output load
     - 0.55 pF on the south-edge and scan outputs, 0.42 pF in 1.0, met by the 1.0 port buffers
     - r23, r24
   * - slice timing in the flow
     - setup at slow +0.402 ns in func, +0.408 ns before the ECO (+0.386 ns on the flow constraints, where ``test_mode`` is free); hold at fast +0.056 ns before and after. The worst setup path is now ``bist_en`` to ``u_sram_div.u_ram/B_BIST_MEN``, which had +0.530 ns before.
     - r23
   * - slice sign-off, setup at slow and hold at fast
     - +0.407 ns and +0.079 ns (+0.585 ns and +0.079 ns in r20)
     - r24
   * - top layout, netlist and parasitics
     - those of 1.0. The DEF is read on the new slice abstract and written again, and differs from 1.0's text only in the supply pins' attributes.
     - r23, r24
   * - top GDS
     - the 1.0 top with the ECO'd slice's GDS merged in
     - r23
   * - top sign-off, setup at slow and hold at fast
     - +2.140 ns and +0.044 ns, as in r20
     - r24
   * - test protocol
     - that of 1.0, with the reset after a scan test asserted before the clocks start again (section Scan, capture and TAP)
     -

The rule that ``test_mode`` changes only while every clock is stopped is not
new, but in 1.1 it also keeps the buffers' content through a scan test. If a
clock runs while ``test_mode`` changes, a macro clock edge can still meet an
enable in the middle of its change.

Known limitations
-----------------

- Sign-off's antenna check reads each level's own routing, so the top's wires
  into the slice pins are judged by the project's strict antenna check of the
  merged GDS instead (worst ratio 178.66 of 200 in r24, as in r20).
- The GDS holds no density fill, the top's densities are not measured, and
  the fill's capacitance is not in the timing.
- No pattern generation has been run, so there is no fault coverage figure,
  and capture leaves some faults untested by design (specification, section
  At-speed capture).
- ``tdo`` changes on the rising edge of ``tck`` and is not three-state, and the
  IDCODE manufacturer field is 0.
