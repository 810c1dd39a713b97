..
   -----------------------------------------------------------------------------
   full_pass_first.rst : first pass of both revisions to GDS and sign-off
   -----------------------------------------------------------------------------

=====================================================
Run R6: first pass of both revisions to the GDS
=====================================================

Both revisions were built from the synthesized netlist of run S1 with the
floorplan of runs R4 and R4b (``make -f flow/flow.mk flow-final REVISION=base``
and ``REVISION=deep``, side by side on eight threads each).

1. Clock tree
=============

The tree step took four minutes on each revision. After the SDC was read
again with the tree built, setup repair met the one failing endpoint, the
enable of the main view's clock gate (-0.121 ns before, met after one resized
cell), and hold repair added 474 buffers on the base revision for a margin of
0.15 ns. The clock insertion delay and skew at ss_100C_1v60, estimated from
the placement (``make clock-tree`` on 4_cts.odb), are given in the following
table.

.. list-table:: Clock tree of the base revision after the tree step
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion delay
     - Skew over all sinks
     - Skew without the gates
   * - clk_core
     - 7,599 (20 SRAM pins, 2 gates)
     - 2.332 to 6.906 ns
     - 4.329 ns
     - 1.394 ns
   * - pclk
     - 235
     - 1.042 to 1.196 ns
     - 0.043 ns
     - 0.043 ns

The ungated registers of clk_core are delayed by 27 buffers to meet the
gated branches, whose gates take the clock 4 ns before the registers behind
them. Both clk_core figures miss the project's limits of 2.5 ns and 0.40 ns.

2. Global route
===============

The first global route of each revision ended with overflow, which was allowed
to pass to detailed routing.

.. list-table:: Global route
   :header-rows: 1

   * - Layer
     - base overflow
     - deep overflow
   * - met1
     - 500
     - 2,085
   * - met2
     - 1,193
     - 5,087
   * - met3
     - 265
     - 603
   * - met4
     - 123
     - 422
   * - Total
     - 2,081
     - 8,197

The deep revision overflows four times as much as the base. Its spine under
the notch is 68 um lower, and the wires between the west and east halves
that pass there were pushed over the row 2 SRAMs of the zoom view and into
the notch (750 edges).

Four steps of the stock flow did not end or stopped, and each was changed:

* The tree's upper nets (45) carry a double-spacing rule, which global
  routing drops one net at a time after 30 rounds each. Eight nets were
  dropped in 40 minutes. ``flow/pre_route.tcl`` now takes the rule off
  before routing.
* The repair on global-route parasitics reroutes its nets incrementally, and
  that had not ended after 30 minutes. It is skipped
  (``SKIP_INCREMENTAL_REPAIR``), so timing rests on the repair after the tree
  and on the ECO of the routed layout.
* The flow's incremental rounds do not pass ``-allow_congestion`` and stopped
  with GRT-0116 on the overflow of the first round. ``flow/pre_route.tcl``
  adds it to them.
* The antenna repair after global routing inserted 2,217 diodes, whose
  incremental reroute had not ended after 15 minutes. Antennas are repaired
  after detailed routing instead, in two rounds at most.

3. Detailed route
=================

Detailed routing was stopped after four rounds (``DETAILED_ROUTE_END_ITERATION
= 3``), since the count fell slowly in the congested spine:

.. code-block:: text

   base   round 0   77,021 violations
          round 1   52,192
          round 2   49,070
          round 3   21,365      antennas: 552 nets, 781 pins

The final report of the base revision lists 16,834 places. Nearly all are met1
shorts and spacing in the spine, on the nets of the two sliding DFTs and the
zoom view's sine table:

.. code-block:: text

   8,436 Short met1        15,204 spine         7,845 main_view/transform
   5,216 Metal Spacing met1   695 over the SRAMs 7,601 zoom_view/transform
   1,189 Short met2           555 cluster        2,301 zoom_view/mixer_select
     980 Metal Spacing met2                      1,713 zoom_view/transform/twiddle

Global routing had seen only 2,081 units of overflow. The violations lie where
the pins are densest, in the multipliers and adders of the transforms, which
the placement packed at its density target with no padding between cells.
The next pass pads the cells of the spine and judges the result at the first
rounds of detailed routing.

The final report of the flow then stopped on the notch (ODB-1111), because it
deletes every obstruction before writing the DEF, and those over the notch
belong to the die polygon. ``flow/pre_final.tcl`` passes over them.
