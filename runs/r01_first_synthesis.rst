r01 and r02: first synthesis and the choice of LAGS
===================================================

The first synthesis of the whole slice was made at ``LAGS`` = 48 with the
slow library, registers kept and the flow's constraints (``make synth
LEVEL=hsw_slice``), on the RTL as first integrated. The slice came out at
18,737 cells against the estimate of 15,000, and the correlator alone at
13,101 against its 9,900.

.. list-table:: r01, cells by unit at ``LAGS`` = 48
   :header-rows: 1
   :widths: 34 16 14 18

   * - unit
     - cells
     - flops
     - area (um2)
   * - ``hsw_corr``
     - 13,101
     - 1,978
     - 199,345
   * - ``hsw_ingress`` (main, diversity)
     - 1,407 / 1,413
     - 416 each
     - 28,627 / 28,670
   * - ``hsw_align``
     - 958
     - 86
     - 12,312
   * - ``hsw_select``
     - 554
     - 15
     - 6,178
   * - ``hsw_slice`` glue
     - 545
     - 2
     - 4,938
   * - ``hsw_slice_regs``
     - 369
     - 142
     - 8,787
   * - ``hsw_bist_collar``
     - 187
     - 92
     - 5,467
   * - ``hsw_egress``
     - 161
     - 95
     - 5,203
   * - ``hsw_sram_512x16`` (x2)
     - 21 each
     - 0
     - 88,630 each, the macro
   * - slice
     - 18,737
     - 3,242
     - 476,788
   * - top's own logic
     - 8,017
     - 1,730
     - 141,229

The top's own logic splits as counters 4,879, APB register file 1,873,
configuration transfer 518, TAP 235, BIST 201 and glue 311 cells. Its 1,730
flops include 78 of the clock controller and the TAP, which are not scanned.

The correlator grows by about 270 cells a tap, so ``LAGS`` decides how near
the slice comes to 15,000. The window must stay centred, so ``LAGS`` is even.
Two more syntheses of the same RTL (r02) settled it:

.. list-table:: r02, slice cells against ``LAGS``
   :header-rows: 1
   :widths: 14 20 20 20

   * - ``LAGS``
     - ``hsw_corr``
     - slice
     - off 15,000
   * - 48
     - 13,101
     - 18,737
     - +3,737
   * - 36
     - 9,862
     - 15,479
     - +479
   * - 34
     - 9,370
     - 14,966
     - -34

``LAGS`` is 34, so the lag window runs from -17 to +16 words. The window is
the fine capture range only: arrival delays up to the coarse range of 64
words are placed by coarse alignment, and the bench's ``nolock`` run shows
delays of +30 and -30 being recovered. At 34 the slice has 2,704 flops, which
13 chains hold at 208 each.

The slice outline is recomputed from this synthesis in the floorplan stage:
cell area plus the scan swap's growth (14.515 um2 a flop) plus the two
macros, over 52%, gives a core of 885,820 um2. At an aspect of 3.1 that is
1,657.44 x 536.76 um, with a die of 1,677.60 x 559.44 um (r03). The first
estimate was 1,860 x 600 um. Four slices, 30 um channels, the top region
(166 um at 60%) and 20 um margins give a die of 1,717.92 x 2,574.18 um,
1.50:1.
