..
   -----------------------------------------------------------------------------
   routing_second_pass.rst : spine, channels and the second full pass
   -----------------------------------------------------------------------------

==========================================================
Runs R8 to R14: spine density, channels and the second pass
==========================================================

Run R6 ended detailed routing after four rounds with 21,365 violations, most of
them met1 shorts between the transforms' nets in the spine. Runs R8 to R10 and
R12 to R14 are trials of the base revision from the frozen RTL's netlist, each
in a checkout of its own. Run R11 is the second full pass of both revisions
with every fix of this pass.

1. Spine density
================

The spine was sized at 55% and the channel blockages allowed 45%. The placer
then saw a lowest feasible density of 59% and filled the spine to 62% after
repair and the tree, in bins of 20 um up to 120%. The router's violations in R6
did not follow cell area, though: bins at 40% to 70% held six to nine each, and
the densest bins fewer. The worst bins were full of nand2_1 and nand3_1, so the
spine ran out of wiring, not of area.

Global routes are judged with ``make flow-place`` and ``make flow-route-probe``
on the legalized placement (no tree), and with the flow's own global route
after the tree. The layer adjustments are those of met1 to met4.

.. list-table:: Trials of the spine and the channels (base revision)
   :header-rows: 1

   * - Run
     - Spine, channels
     - Stage, adjustments
     - Overflow
     - Router rounds
   * - R8
     - 55%, channels 70%
     - placement, 0.45/0.35/0.10/0.10
     - 9,508
     -
   * - R9
     - 45%, channels 70%
     - placement, 0.45/0.35/0.10/0.10
     - 7,265 (spine 153)
     -
   * - R9
     - as above
     - tree, 0.30/0.25/0.10/0.10
     - 5,005 (spine 0)
     - 72,686, 62,376
   * - R10
     - as above
     - tree, 0.45/0.35/0.10/0.10
     - 10,714
     - 66,837, 38,009, 34,958, 14,604, 9,535, 8,235, 7,692, 7,356
   * - R12
     - 45%, column channels 20%, others 70%
     - placement, 0.45/0.35/0.10/0.10
     - 4,781 (spine 204)
     -
   * - R14
     - 40%, channels 20%, cluster channel 45%
     - placement, 0.45/0.35/0.10/0.10
     - 1,196 (spine 100 or less)
     -

Sizing the spine at 45% brought its density to 45% after placement, with no
bin of 20 um above 86%, and left global routing without overflow in it. The
router's first rounds still left as many violations as in R6 until met1 and
met2 were derated to 0.45 and 0.35, which keeps them for pin access and moves
the long wires to met3 and met4 (R10 against R9). R10 was stopped after eight
rounds, at 7,356 violations and falling slowly.

2. Routes over the SRAMs
========================

The report of R10's sixth round (8,235 violations) places 300 of them in the
spine and almost all others in the macro rows and the cluster channel:

.. code-block:: text

   Short met1 2,300    Short met2 2,140    Short met3 1,821
   with an SRAM as a source: main_view/hist_memory1 1,780,
   zoom_view/hist_memory0 1,350, zoom_view/hist_memory1 993

These are wires that global routing pushed across gcells of zero capacity over
the SRAMs (4,380 of R9's 5,005 units of overflow after the tree), and that the
router then cannot lay legally. The nets are mostly those of main_view/cic_q,
main_view/cic_i and the banks. Both views' CIC of the Q path sat outside the
spine: 1,522 cells of main_view/cic_q in the south channel and 1,126 in the
cluster channel (R11 placement), so its buses crossed the macro rows. The
placer fills the spine to the target density and pushes a whole unit into the
next free area.

Holding the column channels to 20% (R12) cut the overflow at placement from
7,265 to 4,781, but both CICs of the Q path then moved into the cluster
channel. A placement region that holds the views' datapath units in the spine
(R13, an inclusive region over the spine) stopped global placement: the placer
reported the target density as too low for the region's free area (GPL-0302),
computed a region target of -2.36 and diverged (GPL-0305), at targets of 0.45
and 0.62.

With the spine sized at 40% (die 3002.42 x 1778.88 um, starting utilization
27.73% base and 29.59% deep), every channel held at 20% and the cluster
channels at 45% (R14), global routing at placement overflowed 1,196 units,
against 7,265 in R9, with 241 on met1, 784 on met2, 136 on met3 and 35 on
met4. The zoom view's CIC of the Q path then sat in the spine. Most of the
main view's (2,585 of 3,531 cells) still sat in the cluster channel, whose
wires no longer crossed a macro row there. This is the outline that the
scripts now build. After the tree, the flow's own global route of R14 overflowed 2,157
units (met1 360, met2 1,351, met3 282, met4 164), against 14,615 in R11. The
deep revision's overflowed 5,095 units, against 27,550 in R11. The router's
rounds on the base revision left 54,366, 32,298, 30,508, 10,985, 4,776,
2,855, 2,068 and 1,683 violations, against 76,668, 46,196, 42,324, 19,895,
13,682, 12,003, 11,110 and 10,612 in R11 and 66,837, 38,009, 34,958, 14,604,
9,535, 8,235, 7,692 and 7,356 in R10. R11's base revision ended detailed
routing at 8,525.

3. SRAM ring stubs on the R6 layout
===================================

Before the second pass, the ring stubs were added by script to a copy of R6's
base layout (its ring pins and the strap pieces that the stubs displace
removed), and sign-off ran its grid, macros and ir checks on it with
``--only grid,macros,ir``. Only the database counts there, since the GDS was
R6's. On R6 itself, grid found 50 pins and shapes cut off per net, macros 20
faults and ir could not run. With the stubs, every item of the three checks
passed except the pending rows, which no longer had a failure under them.

.. list-table:: Static drop with the ring stubs (R6 base layout)
   :header-rows: 1

   * - Net
     - Drop
     - Where
   * - VPWR
     - 0.88% (15.9 mV)
     - zoom_view/transform_memory
   * - VGND
     - 0.77% (13.8 mV)
     -

4. Second full pass (R11)
=========================

R11 built both revisions with the 45% spine, channels at 70%, the met1 and met2
derating, the SRAM ring stubs, the new clock tree and reset trees, the scan
buffers and scan-enable tree, antenna repair on the global routes and the ECO
stage (``make -f flow/flow.mk flow-global-route`` on four threads, then
``flow-final`` on six threads each).

.. list-table:: Run R11 up to detailed routing
   :header-rows: 1

   * - Item
     - base
     - deep
   * - Global route overflow after the tree
     - 14,615 (rows 12,656, of which 11,841 over SRAMs)
     - 27,550
   * - Antenna repair on the global routes
     - 1,050 nets, then 2,761 diodes and 293 jumpers, 34 left
     -
   * - clk_core at the tree stage (ss, estimated)
     - insertion 5.446 ns, skew 0.399 ns over registers and SRAM pins
     -
   * - Router rounds
     - 76,668, 46,196, 42,324, 19,895, 13,682, 12,003, 11,110, 10,612, 10,079,
       9,400, 8,525
     - 96,350, 65,347 (stopped)

5. Open
=======

- Routes over the SRAMs remain. The CICs of the Q path must be kept in the
  spine by another means than a placement region, or the channels widened.
- R11 was built with the outline of R9 (spine at 45%, channels at 70%). The
  deep revision was stopped after two router rounds (96,350 and 65,347
  violations) to free its cores for R14. The base revision's routing, ECO,
  final report and sign-off, and R14's tree, routing and ECO on the base
  revision, were still running when this record was written.
- The main view's CIC of the Q path still sits in the cluster channel.
