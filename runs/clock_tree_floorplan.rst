..
   -----------------------------------------------------------------------------
   clock_tree_floorplan.rst : clk_core trunk and region trees
   -----------------------------------------------------------------------------

============================================================
Runs C1 to C7: clk_core built from the floorplan, tree stage
============================================================

The clk_core tree is now built in two parts. A trunk of clkbuf_16 buffers,
1,000 um apart, runs east from the clk_core pin along the spine at the pin's
height. The sinks are split into regions of half a macro column on either
side of the spine's lower edge (the spine with the north channel, and band 1
with the south channel). Each view gate gets a copy for every region that
holds at least 16 of its sinks, placed on the sink nearest the region's
centre, and the ungated sinks get a clkbuf_16 root for each region. Every
root hangs on a drop buffer of its own on the trunk, above its region. The
tree builder then builds below the roots only (``-clk_nets``), and the SRAM
clock pins are hung on the nearest leaf of their own region's tree, as
before. After the tree, each region whose latest register is more than
0.10 ns ahead of the latest region gets delay cells ahead of its drop buffer.
pclk, which has no gate and a small tree in the east part of the spine, keeps
the stock tree and the leaf balancing. The change is in ``flow/cts.mk``,
``flow/pre_cts.tcl`` and ``flow/post_cts.tcl``, and it is built only with
``CLOCK_TRUNK = 1`` (``flow/cts.mk``). The flow's default is the stock tree
from each clock's port, as in run R23, since no layout with the trunk has
been routed.

Every run started from the stored placement of the present flow
(``3_place.odb`` and ``3_place.sdc`` of each revision) and ran the ORFS tree
step (``cts.tcl``) with the hooks under test, on two threads. The figures were
read from the written ``4_1_cts.odb`` with one corner loaded at a time, the
flow's constraints and parasitics estimated from placement. No layout of
these runs was routed.

1. Cause
========

Run C1 is the present tree. On the base revision it was rebuilt with the
hooks of the main line and gave the same figures as the flow's stored tree
stage, so the deep revision's C1 is read from its stored tree stage. The
latest register path of the base revision at the slow corner reads as
follows.

::

  clk_core_port_buffer2499   clkbuf_16    (    5, 1172) out 0.650 slew 0.546 fanout 2
  clkbuf_0_clk_core          clkbuf_16    ( 1502, 1102) out 1.248 slew 0.178 fanout 2
  clkbuf_1_0__f_clk_core     clkbuf_16    ( 1320, 1091) out 1.577 slew 0.107 fanout 1
  main_gate/gate_cell        sdlclkp_4    ( 1117, 1080) out 1.939 slew 0.109 fanout 1
  clkbuf_0_main_clock        clkbuf_16    ( 1099, 1074) out 2.365 slew 0.273 fanout 2
  clkbuf_1_0_0_main_clock    clkbuf_16    (  748, 1077) out 2.823 slew 0.211 fanout 2
  clkbuf_2_1_0_main_clock    clkbuf_16    (  464, 1221) out 3.290 slew 0.253 fanout 4
  clkbuf_4_6_0_main_clock    clkbuf_16    (  736, 1278) out 3.693 slew 0.153 fanout 2
  clock_delay2554            clkbuf_16    (  837, 1161) out 3.955 slew 0.056 fanout 1
  clkbuf_5_13__f_main_clock  clkbuf_16    (  837, 1170) out 4.540 slew 0.518 fanout 21
  clkbuf_leaf_74_main_clock  clkbuf_16    (  888, 1183) out 5.021 slew 0.110 fanout 12

The port buffer drives 1.5 mm of wire to the root at the middle of the gates,
and the clock reaches the two view gates at 1.58 ns. Each gate then drives a
tree of its own over nearly the whole die (main from x = 7 to 2,196 um, zoom
from 780 to 2,980 um), which the tree builder splits in two at every level.
The gate and six levels of clkbuf_16, at 0.40 to 0.58 ns each, take another
3.4 ns, and a register beside the gate passes through all of them.

The tree builder's options alone do not change this, as the following table
shows. These probes stopped after the tree builder, without the port buffer
and the steps of ``post_cts.tcl``, so their latencies lie above C1's.

.. list-table:: Tree builder options alone, base revision, ss
   :header-rows: 1

   * - Options
     - Gated tree depth
     - Register latency (ns)
     - Clock cells
   * - stock (clusters of 20, 50 um)
     - 5 to 6
     - 4.590 to 5.848
     - 2,419
   * - clusters of 30, 150 um (clustering levels 2 gave the same)
     - 4 to 5
     - 4.253 to 5.412
     - 1,557
   * - clusters of 50, 250 um
     - 4 to 5
     - 4.619 to 5.728
     - 1,337

2. Trunk and regions
====================

With the gates copied to their regions and the roots hung directly on the
trunk, each trunk buffer carried four to seven drops of up to 1,000 um, and
its slew rose to 0.67 to 0.78 ns, at 0.8 to 1.05 ns a stage. A drop buffer for
every root took the trunk's slew to 0.38 to 0.44 ns. Putting the gate copies
on the trunk instead of the drop buffers made it worse, since the gate's
clock pin loads the trunk far more than a clkbuf_16 input (slew 0.88 to
1.02 ns). The probes in the following table stopped after the tree builder,
like those above.

.. list-table:: Structure probes, base revision, ss, before balancing
   :header-rows: 1

   * - Structure
     - Register latency (ns)
     - Trunk slew (ns)
   * - Trunk 700 um, roots on the trunk, regions of a macro column
     - 2.496 to 5.595
     - 0.67 to 0.78
   * - Trunk 700 um, regions of half a column, drop buffers where the root is over 150 um away
     - 2.326 to 4.741
     - 0.34 to 0.62
   * - Trunk 1,000 um, drop buffer for every root
     - 1.959 to 4.074
     - 0.38 to 0.44
   * - Same, gate copies on the trunk without drop buffers
     - 2.317 to 5.396
     - 0.80 to 1.02
   * - Same, regions of a quarter column (44 roots)
     - 2.000 to 4.227
     - 0.47 to 0.56
   * - Trunk 1,500 um, clusters of 30, 100 um
     - 2.189 to 3.800
     - 0.59 to 0.63

The 1,500 um trunk was 0.2 ns shorter, but its slew at the slow corner left
little room under the 0.75 ns limit of the constraints before routing, and the
clusters of 30 gave leaf slews of 0.18 to 0.20 ns at the registers. Quarter
columns added roots to the trunk and did not remove a level below them, since
the tree builder still used three levels for 300 to 600 sinks.

The latest register of the chosen structure (1,000 um, drop buffers, half
columns, stock clustering) reads as follows.

::

  clk_core_trunk_0                  clkbuf_16  (    5, 1155) out 0.560 slew 0.440 fanout 9
  clk_core_trunk_1                  clkbuf_16  ( 1005, 1155) out 1.281 slew 0.441 fanout 9
  clk_core_trunk_2                  clkbuf_16  ( 2005, 1155) out 1.961 slew 0.377 fanout 9
  zoom_gate/gate_cell_c7r1_drop     clkbuf_16  ( 2804, 1155) out 2.339 slew 0.058 fanout 1
  zoom_gate/gate_cell_c7r1          sdlclkp_4  ( 2801, 1133) out 2.660 slew 0.091 fanout 1
  clkbuf_0_zoom_clock_c7r1          clkbuf_16  ( 2800, 1135) out 3.139 slew 0.350 fanout 8
  clkbuf_3_2__f_zoom_clock_c7r1     clkbuf_16  ( 2663, 1215) out 3.691 slew 0.286 fanout 13
  clkbuf_leaf_26_zoom_clock_c7r1    clkbuf_16  ( 2675, 1256) out 4.072 slew 0.110 fanout 8

3. Balancing
============

The trunk reaches the west regions about 2 ns before the east ones. Runs C2
to C6 balanced the regions after the tree, with ``post_cts.tcl`` in full, as
the following table gives.

.. list-table:: Balancing runs, base revision, ss
   :header-rows: 1

   * - Run
     - Balancing
     - Register latency (ns)
     - Skew (ns)
     - Hold buffers
   * - C2
     - Regions to the latest region, the target taken anew in every pass
     - 4.480 to 5.462
     - 0.511
     - 423
   * - C3
     - Target of the first pass, 0.15 ns tolerance, then the leaf groups
     - 3.589 to 4.418
     - 0.451
     - 298
   * - C4
     - As C3 with 0.10 ns and delays of the ladder taken from C3's paths
     - 3.594 to 4.466
     - 0.494
     - 286
   * - C5
     - As C4, a leaf cell on the lowest step taken out where it overshoots
     - 3.594 to 4.505
     - 0.533
     - 325
   * - C6
     - As C4, without the leaf groups
     - 3.495 to 4.220
     - 0.357
     - 237

In C2 a region pushed past the others raised the target for all of them,
which drove 76 delay cells and the latency to 5.46 ns. With the target held,
the regions came within 4.028 to 4.176 ns (72 delay cells). The leaf
balancing, written for the stock tree, then overshot. In C4 it set a
clkdlybuf4s15_1 ahead of a branch buffer with eleven leaves, and 559
registers ended 0.2 to 0.3 ns after the target. The region trees themselves spread by at most
0.36 ns, so C6 leaves the leaf balancing to pclk. Run C7 is C6 as committed,
on both revisions. In the deep revision the regions came within 4.413 to
4.556 ns with 87 delay cells.

4. Results
==========

The following tables give clk_core's insertion delay and skew by region at
the tree stage of the base revision, for the registers and SRAM clock pins
(7,621 sinks), against C1. Insertion is the earliest early arrival to the
latest late arrival, and skew the spread of the late arrivals. The spine's
thirds are cut at x = 1,000 and 2,000 um, and band 1 at the boundary of the
two clusters (x = 1,501 um). Channels are the column channels and the east
and west edges within the macro rows, and the north and south channels lie
above row r3 and below row r1.

.. list-table:: Base revision, slow corner (ss_100C_1v60), C1 against C7
   :header-rows: 1

   * - Region
     - Sinks
     - C1 insertion (ns)
     - C1 skew (ns)
     - C7 insertion (ns)
     - C7 skew (ns)
   * - Spine, west
     - 2,262
     - 4.295 to 5.022
     - 0.275
     - 3.495 to 4.195
     - 0.331
   * - Spine, centre
     - 1,862
     - 4.276 to 4.987
     - 0.262
     - 3.499 to 4.208
     - 0.341
   * - Spine, east
     - 2,389
     - 4.247 to 4.965
     - 0.271
     - 3.610 to 4.181
     - 0.190
   * - Band 1, main
     - 438
     - 4.263 to 4.959
     - 0.247
     - 3.626 to 4.220
     - 0.212
   * - Band 1, zoom
     - 430
     - 4.259 to 4.997
     - 0.290
     - 3.594 to 4.194
     - 0.222
   * - Channels
     - 156
     - 4.247 to 5.014
     - 0.320
     - 3.544 to 4.219
     - 0.301
   * - North channel
     - 84
     - 4.293 to 4.966
     - 0.221
     - 3.594 to 4.167
     - 0.196
   * - SRAM clock pins
     - 20
     - 4.276 to 5.014
     - 0.288
     - 3.607 to 4.219
     - 0.232
   * - All sinks
     - 7,621
     - 4.247 to 5.022
     - 0.328
     - 3.495 to 4.220
     - 0.357

.. list-table:: Base revision, fast corner (ff_n40C_1v95), C1 against C7
   :header-rows: 1

   * - Region
     - C1 insertion (ns)
     - C1 skew (ns)
     - C7 insertion (ns)
     - C7 skew (ns)
   * - Spine, west
     - 1.695 to 2.008
     - 0.134
     - 1.350 to 1.664
     - 0.173
   * - Spine, centre
     - 1.662 to 2.014
     - 0.177
     - 1.360 to 1.665
     - 0.162
   * - Spine, east
     - 1.670 to 1.969
     - 0.123
     - 1.422 to 1.643
     - 0.072
   * - Band 1, main
     - 1.678 to 1.972
     - 0.117
     - 1.395 to 1.635
     - 0.094
   * - Band 1, zoom
     - 1.677 to 1.992
     - 0.139
     - 1.381 to 1.662
     - 0.135
   * - Channels
     - 1.670 to 2.010
     - 0.164
     - 1.375 to 1.678
     - 0.159
   * - North channel
     - 1.689 to 1.971
     - 0.105
     - 1.396 to 1.606
     - 0.063
   * - SRAM clock pins
     - 1.684 to 2.010
     - 0.149
     - 1.398 to 1.678
     - 0.133
   * - All sinks
     - 1.662 to 2.014
     - 0.177
     - 1.350 to 1.678
     - 0.187

The deep revision gives the following figures, against the stored tree stage
of the flow on the same placement (C1).

.. list-table:: Deep revision, C1 against C7
   :header-rows: 1

   * - Region
     - Sinks
     - C1 ss (ns)
     - C1 ss skew (ns)
     - C7 ss (ns)
     - C7 ss skew (ns)
     - C1 ff skew (ns)
     - C7 ff skew (ns)
   * - Spine, west
     - 2,481
     - 4.375 to 5.293
     - 0.457
     - 3.902 to 4.570
     - 0.256
     - 0.153
     - 0.181
   * - Spine, centre
     - 1,723
     - 4.347 to 5.154
     - 0.349
     - 3.909 to 4.612
     - 0.291
     - 0.143
     - 0.179
   * - Spine, east
     - 2,142
     - 4.294 to 5.066
     - 0.319
     - 4.018 to 4.626
     - 0.185
     - 0.159
     - 0.088
   * - Band 1, main
     - 505
     - 4.426 to 5.317
     - 0.425
     - 3.960 to 4.591
     - 0.214
     - 0.159
     - 0.102
   * - Band 1, zoom
     - 446
     - 4.437 to 5.081
     - 0.176
     - 3.867 to 4.668
     - 0.394
     - 0.090
     - 0.129
   * - Channels
     - 240
     - 4.313 to 5.334
     - 0.567
     - 3.910 to 4.644
     - 0.323
     - 0.227
     - 0.139
   * - North channel
     - 81
     - 4.470 to 5.160
     - 0.221
     - 4.030 to 4.639
     - 0.184
     - 0.104
     - 0.113
   * - South channel
     - 3
     - 4.819 to 5.327
     - 0.001
     - 4.150 to 4.587
     - 0.000
     - 0.001
     - 0.000
   * - SRAM clock pins
     - 20
     - 4.463 to 5.329
     - 0.397
     - 4.016 to 4.644
     - 0.205
     - 0.153
     - 0.099
   * - All sinks
     - 7,621
     - 4.294 to 5.334
     - 0.588
     - 3.867 to 4.668
     - 0.394
     - 0.257
     - 0.186

At the fast corner the deep revision's insertion is 1.666 to 2.099 ns in C1
and 1.492 to 1.836 ns in C7.

Timing after the tree's repair, read the same way, is given in the following
table.

.. list-table:: Worst slack after the post-tree repair (ns)
   :header-rows: 1

   * - Item
     - C1 base
     - C7 base
     - C1 deep
     - C7 deep
   * - Setup, ss
     - +0.147
     - -0.036
     - -0.118
     - -0.010
   * - Hold, ss
     - +0.590
     - +0.477
     - +0.497
     - +0.545
   * - Hold, ff
     - +0.149
     - +0.149
     - +0.147
     - +0.147
   * - Hold buffers inserted
     - 367
     - 237
     - 355
     - 258
   * - Clock buffers and delay cells
     - 2,086
     - 2,072
     - 2,082
     - 2,110

The flow repaired every hold miss to its 0.15 ns margin in all four, with
fewer buffers on the shorter tree. Every setup miss is at the record port's
rec_tready register, reached from rec_tvalid through a 1.23 ns dlygate4sd3_1
that hold repair put on the input. The port's budgets are taken against the
mean register latency (4.092 ns in C7 base), so the input's hold and setup
pull against each other there, and C1 deep misses at the same register. The
view gate copies' enables (zoom_gate copy c3r1 at +0.01 ns) started at
-3.0 ns and were repaired by resizing.

The project's own check (``make clock-tree`` with ``LAYOUT_DB`` set to each
revision's ``4_1_cts.odb`` of C7) read the same figures at the slow corner:

::

  base  OPEN insertion delay of clk_core  1.962 to 4.220 ns (at most 2.50)
  base  PASS skew of clk_core             7621 registers and SRAM pins, 0.357 ns late, 0.323 ns early (at most 0.40)
  deep  OPEN insertion delay of clk_core  2.276 to 4.668 ns (at most 2.50)
  deep  PASS skew of clk_core             7621 registers and SRAM pins, 0.394 ns late, 0.357 ns early (at most 0.40)

Its insertion starts at the earliest gate clock pin, hence the lower first
figure.

5. Global route, run C8
=======================

Run C8 took the base revision's placement of run R23 with ``CLOCK_TRUNK = 1``
through the tree and the global route with the flow's repair
(``make -f flow/flow.mk flow-global-route``, one thread), and R23 itself gives
the stock tree on the same placement. The project's check (``make
clock-tree`` on each ``5_1_grt.odb``, parasitics estimated from the global
routes) read the following.

.. list-table:: Base revision at global route, R23 (stock tree) against C8 (trunk)
   :header-rows: 1

   * - Item
     - R23
     - C8
   * - Global-route overflow
     - 0
     - 0
   * - clk_core insertion, ss
     - 1.507 to 5.517 ns
     - 2.038 to 4.495 ns
   * - clk_core skew, ss, late / early
     - 0.688 / 0.622 ns
     - 0.593 / 0.536 ns
   * - clk_core insertion, ff
     - 0.624 to 2.217 ns
     - 0.803 to 1.833 ns
   * - clk_core skew, ff, late / early
     - 0.306 / 0.277 ns
     - 0.332 / 0.300 ns
   * - Setup at ss after repair and antenna diodes
     - -0.035 ns
     - -0.040 ns
   * - Slew violations after antenna diodes
     - 952
     - 659

The skew of C8 at ss rose from the tree stage's 0.357 ns to 0.593 ns. Its
worst pair is a zoom view transform register behind gate copy c3r1 (4.495
ns), whose own region spreads by 0.384 ns, against a main view CIC register
behind copy c3r1 of the main gate (3.902 ns). The ungated sinks spread from
2.038 ns (the main gate's clock pin) to 4.385 ns, and the SRAM clock pins
stand among the latest of their regions. C8 was not routed in detail.

6. Not met and not checked
==========================

- Insertion delay stays above the specified 2.5 ns, at 4.22 ns (base) and
  4.67 ns (deep) at the slow corner against C1's 5.02 and 5.33 ns. From the
  west pin a clock edge needs three trunk stages (0.6 to 0.7 ns each) to
  cross 2.9 mm, then the drop buffer,
  the gate and three levels below it, each of 0.3 to 0.5 ns at ss. Below
  about eight stages the regions' own trees would need fewer than three
  levels for 300 to 1,100 sinks, which the tree builder did not give.
- Skew at the slow corner is 0.357 ns (base, 0.03 ns above C1) and 0.394 ns
  (deep, against C1's 0.588 ns) at the tree stage, the deep one 6 ps under
  the 0.40 ns limit. The present tree measured 1.221 ns once routed (run
  R17), so neither figure predicts the routed one.
- Setup at the slow corner misses by 0.036 ns (base) and 0.010 ns (deep)
  after the tree's repair, at the rec_tready register. The flow's later
  repairs, on the global routes, were not run.
- No run of this record went past the global route (C8, base only): no
  detailed route, no extraction and no ``signoff run``, so the routed insertion, skew,
  clock-pin slew and the equivalence of the gate copies (proved as enables
  by the sign-off's equivalence check) were not seen. ``make clock-tree``
  was run on the tree stage of C7 and on the global route of C8.
- Port budgets of the shift mode, and hold at the typical corner, were not
  read.
- The SRAM clock pins clk0 of rows r1 and r2 still hang on leaves up to
  594 um away, as in C1 (up to 467 um), since the leaf is chosen within the
  pin's own region and the pin lies on the macro's outer edge.
- The west regions reach the target through up to 2 ns of delay cells that
  the east regions do not share, so the 5% derate parts launch and capture
  by up to 0.1 ns more on paths between them than on a common trunk.
- Each view enable now drives 10 or 11 gate copies across the die, and the
  clock gating checks of all 21 gates were read at the tree stage only.
- The trunk runs east from the clock pin. A clock pin on another edge would
  need the trunk's direction taken from the floorplan.
