r18 to r19: slice boundary, antenna diodes, margin joins and trunk drivers
==========================================================================

r18: loads and slews that the top puts on the slice pins
--------------------------------------------------------

The top's sign-off on ``f498fcb`` (r16) failed ``electrical`` on two slice
outputs. The slice was built and signed off with 20 fF on every output, and
its port buffers were all ``sg13g2_buf_1`` (0.3 pF limit), while the top hangs
up to a millimetre of TopMetal1 on the south-edge outputs of slices 1 to 3.
We read every net through a slice pin in r16's routed top with sign-off's
slow parasitics and the slice's slow view:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - slice pins
     - worst of the four slices
     - pin
   * - ``st_lag``, ``st_aligned``, ``st_peak`` (outputs)
     - 338.3 fF
     - ``u_slice1/st_lag[0]`` (wire 333 fF to a repeater 627 um south)
   * - ``ev_*`` (outputs)
     - 267.1 fF
     - ``u_slice2/ev_err_div``
   * - ``scan_out`` (outputs)
     - 237.8 fF
     - ``u_slice1/scan_out[11]``
   * - ``bist_fail`` (outputs)
     - 172.0 fF
     - ``u_slice2/bist_fail[1]``
   * - ``fr_*`` (outputs)
     - 12.0 fF
     - side-column buffers beside the pins
   * - ``cfg_*``, ``bist_*``, ``scan_in`` (inputs)
     - 1.084 ns slew
     - ``u_slice1/bist_addr[4]``
   * - ``scan_en``, ``test_mode``, ``rst_n`` (inputs)
     - 0.562 ns slew
     - ``u_slice3/scan_en``
   * - ``dm_*`` (inputs)
     - 0.208 ns slew
     - ``u_slice3/dm_data[20]``

The slice's constraints now load its south-edge and scan outputs with 0.42 pF
(338 fF and a quarter), in its flow constraints and in its sign-off
configuration, and its south-edge and scan inputs are driven, for setup, into
a load that gives 1.35 ns of slew (1.08 ns and a quarter); the demodulator
inputs get 0.26 ns. Sign-off wants the specification's driver on every input,
so the slew comes from a load on the port and not from a weaker cell, and hold
keeps the bare driver. The test controls and reset keep the bare driver too:
with the load, the flow constraints' recovery path from ``test_mode`` took a
chain of ten repeaters, and no mode times that path against a budget.

Each input port's buffer also gets an ``sg13g2_antennanp`` beside it (128
diodes), whose diffusion the abstract carries on the pin (2.0154 um2), so the
top's router and repair see it.

Repair sized the output port buffers up: ``st_lag[0]`` is now driven by
``sg13g2_buf_2`` (0.6 pF limit in the slice's view), ``st_lag[3]`` by
``sg13g2_buf_4``. The slice's setup slack at slow fell from +1.092 ns (r13)
to +0.804 ns in sign-off's timing groups on ``7f57bf6``; hold at fast is
+0.075 ns.

r19: top grid and clock trunks
------------------------------

Current density. At functional load a VSS Metal1 rail of the top region's
first rows carried 0.30 mA beside the south tap (67.52% of its DC limit, r17),
and the current stayed at 0.26 to 0.30 mA along 70 um of that rail, past the
next strap: it was not the cells' current but tap current spreading from the
tap's TopMetal2 strap to the others. About 10% of it went through the region's
rails, which run parallel to the south margin's TopMetal1 joins between the
same straps (7.1 mA in the joins and 0.56 mA in the rails across one cut at
x = 905 um). The margins' two pairs of joins are now 6.5 um wide instead of 4,
packed 2 um apart, in a band 3.78 um deeper: the core now starts 3.78 um from
the die edge, a whole number of row pairs below the region (with an odd number
the rails swapped nets and met the channels' joins of the other net, two
spacing faults at the router).

Skew. The first top built with the new grid read 0.784 ns of skew at slow in
the flat check (limit 0.7 ns): the slices' clocks spread from 1.78 to 2.56 ns.
Three of the four trunk drivers, which the placer moves freely because it
follows neither of their clock nets, had gone to the region's far ends (x =
29, 85 and 1,709 um). They are now fixed side by side in the region's top
row under the islands' clock buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure (functional load, slow)
     - r17 (``f498fcb``)
     - r19 (``507d8ee``)
   * - current density, VSS Metal1
     - 67.52%
     - 38.16%
   * - current density, VDD Metal1
     - 59.73%
     - 39.91%
   * - Via1 to Via4, worst
     - 24.02%
     - 16.50%
   * - TopVia2, worst (tap strap to joins)
     - 47.75%
     - 56.22%
   * - TopMetal1, TopMetal2, worst
     - 7.99%, 14.76%
     - 5.54%, 14.38%
   * - flat skew of ``clk`` at slow
     - 0.501 ns
     - 0.240 ns
   * - top setup slack, flow at slow
     - +0.922 ns (sign-off)
     - +1.924 ns (flow), +1.974 ns (sign-off's timing groups)
   * - top hold buffers
     - 5.05%
     - 3.66%
   * - worst net through a slice pin (flat check)
     - 101.8% (capacitance)
     - 63.9% (``u_slice3/scan_out[3]``)

Every layer and via now stays more than 10 points under the 70% limit. The
TopVia2 arrays where the tap straps meet the joins carry more than before,
since the joins now take more of the spreading current. The power in r19 is
that of partial sign-off runs (``--only power``) on the same build, slice
32.56 mW and top logic 10.49 mW.

Not done here: the whole sign-off runs, which follow in r20.
