..
   -----------------------------------------------------------------------------
   placement_base_deep.rst : placed base and deep revisions at CIC_STAGES = 3
   -----------------------------------------------------------------------------

=========================================
Run P4: placed base and deep revisions
=========================================

Both revisions were placed from one netlist (66,915 cells, CIC_STAGES = 3,
with the square of log_row split over two stages) by ``make -f flow/flow.mk
flow-place REVISION=base`` and ``REVISION=deep``, side by side on eight cores
each. Timing is at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with
ideal clocks, scan flops, clock gates, the derates and the uncertainty of the
functional SDC (``flow/timing_report.tcl``).

1. Outline
==========

The outline script found the spine at its 65% floor and the edge channels at
their 20 um floor, and reached 41.9% there. The outline is given in the
following table.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Base
     - Deep
   * - Synthesized cell area
     - 480,656 um2
     - 480,656 um2
   * - Die
     - 2962.86 x 1588.48 um
     - 2962.86 x 1588.48 um
   * - Notch edge of the core
     - 1134.24 um
     - 1068.96 um
   * - Spine height
     - 208.84 um
     - 143.56 um under the notch
   * - Edge, cluster and north channels
     - 20.22, 66.46, 29.74 um
     - 20.22, 66.46, 29.74 um
   * - Starting utilization
     - 41.90%
     - 45.78%
   * - Starting density, spine and cluster channels
     - 63.8%, 44.3%
     - 63.8%, 44.3%

2. Placement
============

Global placement diverged near an overflow of 0.19 in every attempt, at
targets from 0.60 to 0.85, with and without the channel blockages and with
and without timing-driven repair. The wire length then grew to as much as
25 m while the placer kept going, or it reverted to an earlier snapshot:

.. code-block:: text

   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  397 overflow: 0.201 HPWL: 1976536462

The diverged base placement left cells up to 2.7 mm from their drivers, and
repair had added over 33,000 buffers when it was stopped. Global placement now
stops at an overflow of 0.22, by wire length only, and legalization moved no
cell more than 221 um.

The first complete deep placement then missed by 1.16 ns. Repair for slew had
buffered the 300-load enable of main_view.halfband.odd as a chain of seventeen
buffers. One setup repair after legalization (``place_repair.tcl``, 5 s)
rebuilt it. The figures of the final runs are given in the following table.

.. list-table:: Placed revisions
   :header-rows: 1

   * - Item
     - Base
     - Deep
   * - Worst setup slack
     - +1.715 ns
     - -0.010 ns
   * - Total negative slack
     - 0
     - -0.1 ns
   * - Worst hold slack, before hold repair
     - +0.063 ns
     - +0.054 ns
   * - Cells, taps aside
     - 69,330
     - 69,421
   * - Cell area, taps aside
     - 573,553 um2
     - 574,422 um2
   * - Utilization of the free core, taps included
     - 51.6%
     - 56.4%
   * - Run time, global placement, repair, legalization
     - 61, 311, 140 s
     - 64, 300, 144 s

In the shift SDC the worst setup slack was +17.5 ns (base) and +17.2 ns (deep),
and the worst hold slack +0.074 ns and +0.054 ns before hold repair.

3. Worst paths
==============

The worst paths in the functional mode are listed in the following table.

.. list-table:: Worst paths
   :header-rows: 1

   * - Start
     - End
     - Base
     - Deep
   * - zoom_view.halfband.slot[3], main_view.halfband.slot[7]
     - halfband.odd[*] enables (300 loads)
     - over +2.6 ns
     - -0.01, +0.07 ns
   * - main_view.transform.sine_digits[5]
     - main_view.transform.imag_partial[18]
     - +1.71 ns
     - over +2.6 ns
   * - zoom_view.transform.value_real[31]
     - zoom_view.transform.memory_write_data[25]
     - +2.09 ns
     - +2.43 ns
   * - hist_memory dout1
     - bank word_data
     - +2.37 ns
     - +2.08 ns
   * - plane_tready (port)
     - plane_readout.position[*]
     - +2.40 ns
     - +2.55 ns

4. Checks
=========

``flow-check`` passed every item on both placed databases and on the base
revision after global placement. The functional and shift SDCs matched every
name, and check_setup found no fault in either mode.

5. Tree trial
=============

The tree step was run once on the base revision (``do-cts``, 141 s) to try
the hook that reads the SDC again once the tree is built and repairs. The
tree took 10 s and the repair added 431 hold buffers. With propagated clocks
and the port budgets against the mean clock arrival the worst slacks were
+0.013 ns (setup) and +0.148 ns (hold). The worst setup path ends on the
enable of main_gate (from main_view.cic_i.sample_delay[1]), because the gate
sits near the root of the tree while its enable is launched from behind it.
The tree itself is left to its own run.

6. Not checked
==============

Routing, clock skew and the deep revision's tree were not run here. The 20 um
edge channels carry the port 0 buses of rows 1 and 3, and the first global
route has to show that they are wide enough.
