..
   -----------------------------------------------------------------------------
   floorplan_bands.rst : floorplans at the 42% outline, judged at global route
   -----------------------------------------------------------------------------

=============================================================
Runs P6 to P13: three floorplans at 42% and the spine outline
=============================================================

These runs took the netlist of run S4 (484,083 um2 of cells without the SRAMs,
67,247 instances) through floorplan, placement, clock tree and global routing
of the base revision, to judge floorplans at the specified starting
utilization of 42% by the global route's overflow. Each ran on its own cores
(three or six threads), with the flow of this commit except where noted.

1. Reason
=========

The outline had been tried at 42% only with the floorplan of run P5, whose
units were split across the macro rows (the Q half of each CIC in the
cluster channel, level rows in the north channel), so that their buses crossed
the macro rows where met1 to met4 have no capacity. Later runs enlarged the
outline to 27.7%. Three floorplans that differ in arrangement were made at 42%,
each with every unit held in one band, and channels sized from a count of the
nets that cross the macro row between the bands.

2. Bands, tiles and the crossing count
======================================

In every floorplan the macros stand in four columns, rows r1 and r2 across the
core and row r3 in the west leg. Band 1 lies between rows r1 and r2, band 2
between rows r2 and r3 and under the notch. flow/floorplans.tcl gives each
floorplan's slots and the units of each band in their west-to-east order, and
flow/outline.tcl sizes both bands to one density that gives the target.
scripts/wiring_budget.tcl counts the nets that join a terminal south of row r2
(band 1, or an SRAM pin facing it) with one north of it, on the floorplan
database. The counts are given in the following table.

.. list-table:: Nets across row r2
   :header-rows: 1

   * - Floorplan
     - Arrangement
     - Nets across r2
     - of which to SRAM pins
     - Tracks in the r2 channels (160 um)
   * - A, slots
     - Banks in two clusters, transforms in r3 of the west leg, front ends
       and banks in band 1, halfbands and transforms in band 2
     - 505
     - 162
     - 383 (132%)
   * - B, views
     - Each view's five memories together, transforms in r1 beside the zoom
       cluster
     - 342
     - 162
     - 383 (89%)
   * - C, bands
     - One view in each band, zoom banks each beside its macro
     - 287
     - 160
     - 383 (75%)

The channel widths of A (edge 30 um, facing 60 um) and B (23 and 46 um) were
set from these counts before the runs, C kept 20 and 40 um.

3. Holding the units in their bands
===================================

OpenROAD's global placer does not converge with region constraints here: a
region's utilization reads negative (its fixed area sums overlapping
instances) and its overflow stayed at 1.157 for 1,400 iterations. Fixed cells
that overlap break it the same way (GPL-0305). So the units are seeded
instead. In trial T1 (netlist of run R18) each unit's initial placement was
mapped onto its tile; up to 99% of a unit's cells then left its band. In
trial T2 the cells were spread over the tile by rank in x and y, and most
units stayed, but the level rows kept only 47% to 63% in band 1, pulled by
the transform in the other band. flow/unit_hold.tcl now moves every such cell
back into its band after global placement (up to 2,334 cells of a level row
in floorplan A, 472 of the zoom mixer in C), and the floorplan check counts
the cells outside their band.

4. Results at 42%
=================

The three floorplans were judged at global routing after the clock tree and
its repair, with the layer adjustments of the flow (0.45, 0.35, 0.10 and 0.10
on met1 to met4). The results are given in the following table.

.. list-table:: Global route at 42%, base revision
   :header-rows: 1

   * - Run
     - Floorplan
     - Die
     - Band density
     - Wire length
     - Usage
     - Overflow
   * - P6
     - A, slots
     - 2983.10 x 1574.88 um
     - 59.3%, 60.8%
     - 8.27 m
     - 130.9%
     - 360,653
   * - P7
     - B, views
     - 2925.60 x 1604.80 um
     - 56.5%, 57.0%
     - 8.30 m
     - 130.1%
     - 330,722
   * - P8
     - C, bands
     - 2902.14 x 1615.68 um
     - 53.2%, 56.2%
     - 5.51 m
     - 80.2%
     - 62,815

All three bounding boxes meet the goal of 4,710,000 um2 (4.698, 4.695 and
4.689 mm2), and none routes. In P8, the best, met2 was used to 97.5% and met1
to 87.9% of what global routing may take, while met4 stayed at 50.1%:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            160697        141241           87.89%             6 /  2 / 21193
    met2            182776        178213           97.50%             2 /  9 / 27697
    met3            205155        157903           76.97%            11 /  2 / 8895
    met4            124127         62194           50.11%             3 /  5 / 5030
    Total           672755        539551           80.20%            22 / 18 / 62815

To bring met2 to about 70%, the bands need about 1.4 times their area, which
puts the starting utilization near 32%.

5. Floorplan C below 42%
========================

Run P9 took floorplan C to 33% with the same channels (bands at 39% and 41%),
and run P10 to 30% with channels twice as wide (edge 40 um, facing 80 um,
bands at 41% and 40%, die 3061.76 x 1691.84 um). Both were stopped in global
routing, whose overflow no longer fell. The sums below are over the gcells
that the congestion reports list.

.. list-table:: Floorplan C below 42%, overflow by congestion report
   :header-rows: 1

   * - Run
     - Starting utilization
     - After 5 rounds
     - After 10 rounds
     - After 15 rounds
   * - P9
     - 33.0%
     - 14,313
     - 11,636
     - 12,332
   * - P10
     - 30.0%
     - 12,858
     - 8,187
     - 8,694

In P9 most of the overflow was vertical, at row r2, over the main transform
memory and the column channels beside it: the main transform memory's write
port faces band 1 while its logic sits in band 2. In P10 half was horizontal,
on the nets of the two transforms (12,691 and 11,457 of the listed gcells).
Bands 190 um high stretch each transform's 72,000 um2 into a strip about
1,000 um long, whose nets then run far along the band. The spine of run R18,
335 um high, held the same logic at the same density with 1,167 units of
overflow.

6. Seeding and holding the units
================================

Runs P11 and P12 put the spine arrangement of run R18 into this framework
(flow/floorplans.tcl, floorplan spine: R18's slots and channel widths, band 1
with the banks and level rows at 36%, band 2 at 39%, 27.58% starting
utilization, die 3002.42 x 1787.04 um) and placed it unseeded (P11) and
seeded from tiles as in P6 to P10, without moving cells back (P12). Both
reached the same wire length in global placement (2.24e6 um against 2.26e6
in R18), but global routing differed widely, as the following table shows.

.. list-table:: Spine outline, base revision, overflow by congestion report
   :header-rows: 1

   * - Run
     - Placement
     - After 5 rounds
     - After 20 rounds
     - Final
   * - P11
     - Unseeded
     - 5,841
     - 1,960
     - 4,386
   * - P12
     - Seeded from tiles
     - 15,577
     - stopped
     - stopped

So the seeding itself raised the overflow almost threefold, and the figures
of P6 to P10, all seeded, overstate what their floorplans would leave.
Floorplan C was therefore run again at 42% unseeded (run P13, below). Of
the 4,299 units that P11's final congestion report lists, 3,131 lay on
routes across the SRAMs between the bands (1,487 across
zoom_view/hist_memory0 alone: bank read data, clock leaves, scan enables and
CIC nets placed in band 1), 834 in the gcell row just above a macro's top
edge, where the macro covers 0.8 um of the row and global routing gives its
vertical edges no capacity, 87 at other macro edges and 247 elsewhere. Run
R18 had held band 1 at 45% and the inside corner at 25%, which this
framework had dropped; both keep-outs are back for unseeded floorplans.

Two global-routing options were tried on run R18's clock-tree database
without effect: -grid_origin {0 800}, meant to put the macro tops on gcell
boundaries, left the gcell grid at the origin (GRIDY 0 6900 13800), and
-use_cugr left 62,020 units of overflow against FastRoute's 1,167.

Run P13 took floorplan C at 42% again, unseeded, to the end of global
routing: 62,026 units of overflow (met2 at 100.1%, met1 at 92.1%), against
62,815 seeded in P8. At 42% the bands overflow whether or not their units
are held, so the conclusion of P8 stands.

The placed base revision of run P8 (floorplan C at 42%) is drawn in
runs/zoomraster_base_p8_placed.png, and that of run R21 (the spine) in
runs/zoomraster_base_r21_placed.png, both by scripts/layout_picture.py.
