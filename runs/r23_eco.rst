r23: release 1.0 rebuilt, and the ECO of release 1.1 on it
=========================================================

Release 1.1 holds the SRAM enables low while ``test_mode`` is 1
(specification, section SRAMs in scan test). We made it as an ECO on the
routed 1.0 layout, on the working build at commits ``71d9ad0`` to
``b0c0f75``.

Base
----

``make base`` rebuilt both 1.0 levels from ``rtl/``, ``constraints/`` and
``flow/``, which stay as in 1.0, and compared the final DEF and netlists with
the checksums in ``release_1.0.sha256``. Those are the checksums of r21's
clean build of ``f55c295`` (``cd build && sha256sum hsw_slice/final.def
hsw_slice/final.v hsw_top/final.def hsw_top/final.v``):

::

   hsw_slice/final.def: OK
   hsw_slice/final.v: OK
   hsw_top/final.def: OK
   hsw_top/final.v: OK

``make base-check-case`` runs the same comparison on a copy of the slice
netlist with one cell resized, and fails there (``hsw_slice/final.v: FAILED``).

Three things in the build made 1.0's stages run again while we set this up,
each with the same results:

- The layout stages' stamps take every make setting whose name matches their
  patterns (``ECO_%``, ``ANTENNA_%`` and so on). The ECO's first settings were
  named ``ECO_*`` and entered the stamps of 1.0's ``eco_shift`` and ``eco``
  stages. They are now named ``*_ECO`` and ``IDLE_*``, and the antenna
  check's own settings ``STRICT_ANTENNA_*``.
- A stamp's settings file had runs of spaces where settings from the
  environment were left out, so the slice's floorplan and grid stamps read
  differently when the top's make called the slice's. The lines now lose their
  leading spaces.
- The slice ECO's stamp took the whole patched source tree, so a bench patch
  ran it again. It now takes the patched flow constraints alone.

ECO
---

``eco/sram_idle.tcl`` finds each SRAM by its master, its four enable pins by
name (``A_MEN``, ``B_MEN``, ``A_BIST_MEN``, ``B_BIST_MEN``) and ``test_mode``
as the output of the port's buffer. For each macro it adds a delay cell that
buffers ``test_mode``, and a ``sg13g2_nor2b_1`` in front of each pin, with
the buffered ``test_mode`` on ``A`` and the old enable on ``B_N``. The cells
go in free sites below the macro's halo, with every 1.0 cell locked while
the detailed placer legalizes them. Only the nets whose pins changed lose
their wires and are routed again; a check at the end of the script stops it
if any 1.0 cell moved, turned or went.

::

   cells added: 10
     eco_test_mode_u_sram_div_u_ram           sg13g2_dlygate4sd3_1  1050.240   294.840
     eco_idle_u_sram_div_u_ram_A_MEN          sg13g2_nor2b_1    1057.920   291.060
     eco_idle_u_sram_div_u_ram_B_MEN          sg13g2_nor2b_1    1030.560   294.840
     eco_idle_u_sram_div_u_ram_A_BIST_MEN     sg13g2_nor2b_1    1055.520   291.060
     eco_idle_u_sram_div_u_ram_B_BIST_MEN     sg13g2_nor2b_1    1017.600   294.840
     eco_test_mode_u_sram_main_u_ram          sg13g2_dlygate4sd3_1  1471.680   294.840
     eco_idle_u_sram_main_u_ram_A_MEN         sg13g2_nor2b_1    1488.480   291.060
     eco_idle_u_sram_main_u_ram_B_MEN         sg13g2_nor2b_1    1449.600   294.840
     eco_idle_u_sram_main_u_ram_A_BIST_MEN    sg13g2_nor2b_1    1488.480   294.840
     eco_idle_u_sram_main_u_ram_B_BIST_MEN    sg13g2_nor2b_1    1463.520   302.400
   nets touched: 17

The router left no violation and no antenna. The flow's slew, capacitance and
fanout check on the ECO'd slice, at the new output load of 0.55 pF, is clean,
so no port buffer was resized.

The first run put a ``sg13g2_buf_2`` where the delay cell now stands. The
flow constraints time ``test_mode`` at the core clock, free, as 1.0 does, so
that both modes' paths are repaired, and the new paths from ``test_mode`` to
the enables missed hold at fast:

::

   worst hold paths at fast: slack, start, end
     -0.155  test_mode -> u_sram_div.u_ram/A_BIST_MEN
     -0.155  test_mode -> u_sram_div.u_ram/B_MEN

Sign-off's modes hold ``test_mode`` by case analysis and never time these
paths, but we keep the flow's rule rather than add an exception: a
``sg13g2_dlygate4sd3_1`` in the buffer's place meets hold there at +0.062 ns
(``u_sram_div.u_ram/A_MEN``) and +0.069 ns (``u_sram_main.u_ram/B_MEN``).

Two first attempts at sign-off stopped early. Its gate-level simulation
refused a netlist in which a new cell and its output net had the same name,
so the nets are now ``eco_gated_*`` and ``eco_test_*``. Its frozen check could
not read the 1.0 database that the layout tool wrote (``incompatible
database schema revision 0.139 > 0.129``), so the frozen tables start from
the 1.0 DEFs.

Slack before and after
----------------------

``make eco-timing LEVEL=hsw_slice`` times the 1.0 slice and the ECO'd one in
each mode and corner, a session each, on the flow's parasitics and the mode
constraints of each release (ns, setup / hold):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - mode
     - slow
     - typical
     - fast
   * - func, 1.0
     - +0.408 / +0.225
     - +1.838 / +0.114
     - +2.606 / +0.056
   * - func, 1.1
     - +0.402 / +0.226
     - +1.755 / +0.114
     - +2.554 / +0.056
   * - shift, 1.0
     - +19.947 / +0.225
     - +21.254 / +0.114
     - +22.022 / +0.056
   * - shift, 1.1
     - +20.949 / +0.226
     - +21.910 / +0.114
     - +22.476 / +0.056
   * - capture, 1.0
     - +0.408 / +0.225
     - +1.838 / +0.114
     - +2.606 / +0.056
   * - capture, 1.1
     - +0.408 / +0.226
     - +2.494 / +0.114
     - +3.060 / +0.056

The new gates sit on the paths from ``bist_en`` to the BIST enables, which
were the slice's next worst after the read-pointer fill compare and lose
0.12 ns to 0.14 ns. In capture and shift, ``test_mode`` is 1 and the gates'
outputs are constant, so those paths drop out and the modes gain. The ten
worst endpoints in func at slow, after:

::

   after func slow setup 0.402 hold 0.226
       0.402  bist_en -> u_sram_div.u_ram/B_BIST_MEN
       0.408  u_ingress_main.head_index[0]$_DFFE_PP0P_/Q -> u_align.above[1]$_DFF_PP0_/D
       0.411  bist_en -> u_sram_main.u_ram/B_BIST_MEN
       0.414  bist_en -> u_sram_main.u_ram/A_BIST_MEN
       0.428  bist_en -> u_sram_div.u_ram/A_BIST_MEN
       0.789  u_ingress_main.head_index[0]$_DFFE_PP0P_/Q -> u_select.in_codeword$_DFFE_PP0P_/D
       0.835  u_ingress_main.head_index[0]$_DFFE_PP0P_/Q -> u_align.read_ptr[17]$_DFF_PP0_/D
       0.875  u_ingress_main.head_index[0]$_DFFE_PP0P_/Q -> u_align.read_ptr[16]$_DFF_PP0_/D
       0.945  u_ingress_main.head_index[2]$_DFFE_PP0P_/Q -> u_select.better[1]$_DFF_PP0_/D
       0.953  u_ingress_main.head_index[0]$_DFFE_PP0P_/Q -> u_align.read_ptr[8]$_DFF_PP0_/D

and before, the same endpoints from ``u_align.above[1]`` at +0.408 and the
four BIST enables at +0.531 to +0.553. The ECO stage's own report, on the
flow constraints, where ``test_mode`` is free and all modes are timed at once,
gives +0.386 ns at slow on the same path and +0.056 ns of hold at fast. Sign-off's own figures of both
releases, on its own extraction, are in the r24 record.

The top
-------

The top keeps its 1.0 netlist and parasitics, byte for byte. Its DEF is the
1.0 DEF read on the ECO'd slice's abstract and written again, which changes
only the twelve supply tap pins in the text (``+ SPECIAL``). The slice's
abstract is the same as 1.0's, byte for byte. The top's GDS takes the ECO'd
slice's.

Picture
-------

``r23_eco_region.png`` (``make eco-picture LEVEL=hsw_slice``): the new cells
beside ``u_sram_div.u_ram`` (left) and ``u_sram_main.u_ram`` (right), with
only the 17 touched nets' wires drawn; the macros' pin edge is at the top.

.. image:: r23_eco_region.png
   :width: 640
