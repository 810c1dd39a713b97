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

4. Sign-off
===========

Both revisions were then judged in full (``make signoff-run-base RECORD=1``
and ``signoff-run-deep``), and the own checks were run on the final layouts.
The verdict of each check is given in the following table.

.. list-table:: Sign-off of run R6
   :header-rows: 1

   * - Checks
     - base
     - deep
   * - lock, design, bench, coverage, mutants, gatesim, size, structure,
       equiv, crossings, placement, power, parasitics, corners, constrained,
       exceptions, sdc, goals
     - pass
     - pass
   * - routing
     - 21,365 router violations
     - 33,309 router violations
   * - drc
     - 5,214 markers in 12 rules
     - 9,830 markers in 19 rules
   * - lvs
     - 899 shorts, 630 wires at the SRAM edges, supplies in pieces
     - 961 shorts, 17,319 wires at the SRAM edges, supplies in pieces
   * - antenna
     - 552 nets
     - 598 nets
   * - grid, macros, ir
     - SRAM rings not joined to the block grid, drop not computed
     - as base
   * - rtl
     - 12 registers differ by name only
     - as base
   * - slack, clocks, electrical
     - fail
     - fail

The worst slack of each kind, mode and corner is given in the following
table. Every path that touches an SRAM is an estimate, since the SRAM has a
typical view only.

.. list-table:: Worst slack, run R6
   :header-rows: 1

   * - Check
     - base
     - deep
   * - setup, func, ss_100C_1v60
     - -2.031 ns (3 endpoints)
     - -9.735 ns (111 endpoints)
   * - setup, func, tt and ff
     - +2.695 ns, +2.759 ns
     - -1.363 ns, +1.992 ns
   * - hold, func, ss / tt / ff
     - -2.114 / -1.656 / -1.243 ns
     - -2.576 / -1.950 / -1.413 ns
   * - hold, shift, ss / tt / ff
     - -2.114 / -1.656 / -1.243 ns
     - -2.576 / -1.950 / -1.413 ns
   * - recovery, func, ss
     - +4.167 ns
     - -1.293 ns
   * - setup, shift, ss
     - +17.602 ns
     - +16.377 ns

The setup misses end at the enable of the main view's clock gate and the
hold misses at SRAM address pins, whose clocks arrive late on nets that the
routing faults detour. The own checks gave the following results on the final
layouts: the scan shift passes on all eight chains of both revisions (after the
simulation fix above), the four-state check passes on the routed base
netlist, the pin comparison passes (75 pins identical, 91 notch pins moved by
-68.00 um in order), final utilization is 41.99% (base) and 45.38% (deep), and
the clock-tree check fails on clk_core (insertion up to 10.10 ns, skew
3.645 ns over registers and SRAM clock pins at ss, with the sign-off's
parasitics).

The hand-off views of both revisions were then written from the final
layouts (``make handoff REVISION=base`` and ``deep``): GDS, LEF abstract,
netlist, pin list, SDC of both modes, the sign-off's SPEF of three corners and
a Liberty model for each corner, each from a session of its own. The read-back
check of each passed (166 ports with their directions and layers). They are
views of layouts that fail sign-off, and serve only to try the integration.

5. Next pass
============

The first pass shows the work of the next one, in this order: a placement
with room for the pins of the transforms (cell padding in the spine, or more
of the spine's logic in the open cluster channels), so that detailed routing
converges; the SRAM rings joined to the block grid on met3 and met4; a reset
tree that is built rather than chained; the tree's delay buffers, which hold
the ungated registers 4 ns behind the gates; a buffer at each scan output;
repair on the routed parasitics and antenna repair; and the RTL's quotient
registers holding only their live bits.

6. Probe R7: padding every cell
===============================

One candidate of the next pass was tried on the base revision after the
sign-off runs: one site of padding on each side of every cell in global and
detailed placement (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1``,
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1`` on the command line, fourteen
threads, two rounds of detailed routing). It made routing worse, as given in
the following table, because the padding raised the placement density
target from 0.62 to 0.82 and packed the spine harder. Padding stays out of the
committed settings, and the next pass looks at moving logic out of the spine
instead.

.. list-table:: Padding probe against run R6, base
   :header-rows: 1

   * - Item
     - R6
     - R7
   * - Global route overflow
     - 2,081
     - 10,153
   * - Detailed route, round 0
     - 77,021
     - 91,416
   * - Detailed route, round 1
     - 52,192
     - 60,574
