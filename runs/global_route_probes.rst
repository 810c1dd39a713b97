..
   -----------------------------------------------------------------------------
   global_route_probes.rst : floorplans judged at global route
   -----------------------------------------------------------------------------

================================================
Runs R1 to R5: floorplans judged at global route
================================================

After run G1 failed in global routing, each change of the floorplan or the
placement settings was placed and then globally routed on its own, without a
clock tree (``make flow-place`` and ``make flow-route-probe`` on a trial
revision of the base outline, seven threads each). Overflow is GRT's total
after 30 rounds of congestion repair, in the units of its resource table.

1. Runs
=======

The settings and results of each run are given in the following table. The
layer adjustments are those of met1, met2, met3 and met4.

.. list-table:: Global route of each trial placement
   :header-rows: 1

   * - Run
     - Outline, starting utilization
     - Placement
     - Adjustments
     - Overflow
   * - R1
     - P5, 41.90%
     - cluster channels held at 45%, density 0.81
     - 0.45, 0.35, 0.10, 0.10
     - 39,673
   * - R1b
     - P5, 41.90%
     - as R1
     - 0.20 on all
     - 22,246
   * - R2
     - P5, 41.90%
     - as R1, routability-driven
     - 0.45, 0.35, 0.10, 0.10
     - 59,028
   * - R3
     - P5, 41.90%
     - as R1, density 0.75
     - 0.45, 0.35, 0.10, 0.10
     - 35,707
   * - R4
     - 40 um edges, 60 um north channel, spine at 55%, 33.72%
     - channels held at 45%, density 0.63
     - 0.45, 0.35, 0.10, 0.10
     - 9,190
   * - R4b
     - as R4
     - as R4
     - 0.30, 0.25, 0.10, 0.10
     - 2,096
   * - R5
     - as R4
     - channels held at 10%, cluster channel open, density 0.67
     - 0.30, 0.25, 0.10, 0.10
     - 15,731

2. Diagnosis
============

At the P5 outline the routes needed 73% of the resource (R1, 4.99 m of wire,
2.57 m of half-perimeter). The units were spread over several channels. The Q
half of each CIC lay in the cluster channel and partly in the column channels
of row 2, and the level rows of both views lay partly in the north channel, so
their own buses crossed the macro rows. The remaining demand could not pass the
channels, so the router pushed wires over the SRAMs, where met1 to met4 have no
capacity, and into the notch. Of the first 20,000 overflowing edges that the
report lists, these lie in the following regions.

.. code-block:: text

   R1   over the SRAMs    14,586 edges, overflow 16,690
        notch              2,667 edges, overflow  2,882
        spine              1,695 edges, overflow  2,957

The placement's density target was 0.81, a quarter of the way from the lowest
feasible density (0.74) to full, because the channel blockages left the spine
as the only open region. The spine was packed to about 80% in places. Lowering
the target (R3) or letting the placer inflate congested cells (R2) changed
little. The outline itself had to give the channels room.

R4 widened the edge channels from 20 to 40 um and the north channel, which
takes the write ports of the transform memories, from 30 to 60 um, and sized
the spine for 55% instead of 65%. Overflow fell to a quarter. With met1 and
met2 held back less (R4b) it fell to 2,096, most of it in the cluster
channels and along the south edge of row 3. Emptying the channels (R5) packed
the CIC of each view into its cluster channel and made overflow seven times
worse, so the channels stay at 45%.

3. Fix
======

The outline of R4 was kept, with cluster channels of 80 um (66 um before),
and global routing takes the adjustments of R4b and leaves any last overflow
to detailed routing (``-allow_congestion``). The starting utilization of the
base revision is then 32.78%, and 35.21% for the deep revision, against the
specified 42%. The miss stands in the pending list with its cause. Both
revisions were then built from this floorplan (run R6).

Not run: clock tree, detailed routing and timing on R1 to R5.
