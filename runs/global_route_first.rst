..
   -----------------------------------------------------------------------------
   global_route_first.rst : first clock tree and global route of the base
   -----------------------------------------------------------------------------

===================================================
Run G1: first clock tree and global route, base
===================================================

The placed base revision of run P5 was taken through the flow's clock tree
step and global route (ORFS ``do-4_1_cts do-4_cts do-5_1_grt``, eight
threads), to learn early whether the macro channels can carry the design. This
run is a probe for the first full pass and decided the next floorplan work.

1. Clock tree
=============

The tree builder clustered the 3,653 and 3,453 sinks behind the two view clock
gates and the 235 pclk sinks, and added 23 delay buffers. After the SDC was
read again with the tree built, setup repair met the one failing endpoint, the
enable of the main view's clock gate (-1.054 ns before, +0.033 ns after two
resized cells), and hold repair added 360 buffers for a margin of 0.15 ns.

2. Global route
===============

Global routing failed after its extra iterations:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (285, 72) usage=65535 limit=2200

The congestion report lists its first 20,000 overflowing edges, which fall in
the regions of the following table (``congestion.rpt``, classified by the
outline of run P5).

.. list-table:: Overflowing edges by region
   :header-rows: 1

   * - Region
     - Edges
     - Of which with no capacity
     - Overflow
   * - Over the SRAMs
     - 17,143
     - 17,139
     - 20,678
   * - Cluster channels between rows r1 and r2
     - 1,186
     - 287
     - 67,863
   * - Spine
     - 872
     - 100
     - 2,493
   * - Notch
     - 457
     - 444
     - 460
   * - Other channels and edges
     - 342
     - 120
     - 498

3. Diagnosis
============

The cluster channels hold the four banks' update logic and log_row of each
view, and they carry every bank's read and write buses. At 66 um they hold most
of the overflow, and the router then pushed nets over the SRAMs, where met1 to
met4 have no capacity, and into the notch. This is the risk that the
requirements name and review finding R11 left to the first global route: the
channels of the plan, sized at 45% starting density, are too narrow for the
wiring that they carry, not for the cells.

The next floorplan widens the cluster channels and the column channels for
wiring rather than cell area, moves log_row out of the cluster channels, keeps
cells of the spine out of the channel mouths by soft blockages, and is judged
again at global route before detailed routing starts. The outline then grows,
so the starting utilization falls below 42% unless the spine shrinks in step.

Not run: detailed routing, antenna repair, GDS and sign-off.
