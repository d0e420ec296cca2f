Starogard-HSW release 1.0
=========================

Release 1.0 is the first signed-off implementation of the hitless
space-diversity branch switch: the top ``hsw_top`` with its four hardened
slices ``hsw_slice``, in IHP SG13G2 at 115 MHz. Its figures come from commit
``f55c295`` (run r20), which ``make signoff`` took from a clean checkout
through GDS and whole sign-off of both levels, each ending in SIGNOFF PASS,
with the project's own checks passing on the same build. Later commits of the
release add checks, documents and records only; the design, constraints and
flow are those of ``f55c295``.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - where
   * - RTL, reference model, testbench
     - ``rtl/``, ``model/``, ``tb/``
   * - constraints of func, shift and capture, both levels
     - ``constraints/``
   * - synthesis, scan, floorplan, grid, placement, clock tree, routing and ECO stages
     - ``flow/``, ``tools/``, ``Makefile``
   * - sign-off configurations and locked limits
     - ``signoff/``
   * - specification, interface, design review, integration notes, results
     - ``doc/``
   * - run table and records, figures of the signed-off runs
     - ``runs/``, ``runs/signoff.csv``
   * - hand-off views of both levels
     - ``make handoff LEVEL=hsw_top``, in ``build/handoff/``

Main figures (r20)
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - hsw_slice
     - hsw_top
   * - sign-off
     - PASS, 28 checks
     - PASS, 29 checks
   * - setup slack at slow (func)
     - +0.585 ns
     - +2.140 ns
   * - hold slack at fast
     - +0.079 ns
     - +0.044 ns
   * - die
     - 1,677.60 x 559.44 um
     - 1,758.24 x 2,657.34 um
   * - power at the workload
     - 32.56 mW
     - 140.72 mW, slices included
   * - static IR (sign-off)
     - 0.066%
     - 0.402%

The block flat meets setup by +0.408 ns at slow and hold by +0.053 ns at
fast, with 0.173 ns of clock skew at slow and shift edges 9.469 ns apart.
``doc/results.rst`` gives the results of both modes, and
``runs/r20_closure_signoff.rst`` the slack of every mode and corner.

Known limitations and open items
--------------------------------

- Four mutants of the top survive the bench (26 of 30 caught, the bar 26):
  the descriptor FIFO's frame-start slot reuse, the unread-buffer mask, the
  BIST port A enable and bit 21 of a counter snapshot. The record of r20
  gives, for each, why no legal stimulus through the ports shows it within
  the bench's time.
- The GDS holds no density fill. ``make fill`` draws it for a copy of the
  slice's GDS (r09), and the chip's fill must cover the block.
- Nine slice outputs carry up to 0.491 pF of the top's wire against the
  0.42 pF that the slice was built for. The top's sign-off and the flat check
  time them at their real loads and pass.
- The SRAMs' enables are not blocked in scan shift, so a scan test leaves the
  buffers' content undefined; a core reset after scan restores operation.
- No test pattern generation has been run, so there is no fault coverage
  figure.
- The timed gate-level runs cover shift, BIST and reset; capture is simulated
  without delays only. The flat timing check times slow and fast, not the
  typical corner.
- ``tdo`` changes on the rising edge of ``tck``, a departure from IEEE 1149.1
  that ``doc/interface.rst`` records.
