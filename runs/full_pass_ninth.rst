..
   -----------------------------------------------------------------------------
   full_pass_ninth.rst : run R27, rebuilt clock trees and deep channel room
   -----------------------------------------------------------------------------

=====================================================================
Run R27: rebuilt clock trees, slew margin at global route, deep room
=====================================================================

Run R27 builds both revisions with four changes from run R26
(``runs/full_pass_eighth.rst``):

- the upper levels of clk_core's three trees are rebuilt from their leaves'
  positions, with repeaters on every tree net over 500 um (probe P23's
  second version, ``flow/clock_upper.tcl``),
- the global-route repair fixes slew and capacitance with a margin of 20%,
  and the ECO's first round without one and its second with 12%,
- the deep revision takes 13.8 um from each of the south and north
  channels for band 2 (rows r1 and r2 down, row r3 up), after the
  floorplan section was read for it (design review S13 to S20),
- the placement improver's result is legalized again with the table cells'
  padding.

The base revision runs in a clone of commit 11fd396 (the first three
changes) on seven threads (cores 7 to 13) from 00:58 UTC, 28 December.
Its build folder started as a copy of R26's, so synthesis was reused by
its stamp and every later stage ran again. The deep revision's first start
in the same clone stopped in detailed placement:

.. code-block:: text

   [INFO DPL-0312] Found 1 edge spacing violations and 1 padding violations.
   [WARNING DPL-0011] Padding check failed (1).
    zoom_view/mixer_select.mixer/quarter_table/_1584_
   [ERROR DPL-0033] detailed placement checks failed.

The improver had left two padded nand2_1 cells of the zoom view's sine
table one site apart (x = 1,998.24 to 2,001.46 um, y = 1,028.16 um).
Commit 0bf8f84 legalizes the improved placement again, and makes the
global-route stage legalize again after the antenna diodes if its placement
check fails, as in probe P23's second top-down run. The deep revision then
ran in a clone of 0bf8f84 on seven threads (cores 0 to 6) from 01:14 UTC,
with the floorplan stages of the first start reused by their stamps.

1. Global route
===============

Both revisions' first global routes ended without overflow, the base after
28 extra iterations and the deep revision after 21, with R26's deep
revision at 55 units after 50. The deep revision's first global route used
the layers as follows (R26 in parentheses):

.. code-block:: text

   Layer    Resource   Demand   Usage (%)           Total Overflow
   met1       239871   123997   51.69% (51.84%)     0 (0)
   met2       273398   125738   45.99% (49.12%)     0 (1)
   met3       330571   156485   47.34% (50.02%)     0 (44)
   met4       219997    45271   20.58% (24.24%)     0 (10)

The global-route stage's report (``5_1_grt_repair.rpt``) is given for both
revisions in the following table.

.. list-table:: Global-route stage of R27, setup at ss, hold at ff, slew and capacitance violations at the limits
   :header-rows: 1

   * - Step
     - Base
     - Deep
   * - Before repair
     - -1.501 ns, -0.574 ns (114 endpoints), 4,624 / 27
     - -1.140 ns, +0.038 ns, 4,891 / 30
   * - After slew and capacitance repair (margin 20%)
     - -0.683 ns, -0.208 ns, 39 / 0
     - -0.573 ns, -0.013 ns, 56 / 1
   * - After timing repair
     - -0.009 ns (1 endpoint), +0.150 ns, 43 / 0
     - +0.119 ns, +0.150 ns, 71 / 1
   * - After the antenna repair
     - -1.775 ns (7 endpoints), +0.114 ns, 135 / 1
     - -0.957 ns (39 endpoints), +0.137 ns, 465 / 4
   * - End of the stage
     - +0.045 ns, +0.150 ns, 9 / 0
     - +0.166 ns, +0.145 ns, 20 / 0

The balance of the leaf groups on the global routes worked on the deep
revision (135 delay cells, spread 1.428 to 0.598 ns in five passes) but
not on the base revision. There, one group's latest register stood at
8.530 ns after the first pass, more than the delay ladder's longest step
ahead of the earliest groups, so no cell could step further and the
balance stopped after one pass with the groups spread by 1.915 ns (2.623
before). The clock-tree check (``make clock-tree``) on the base revision's
global-route database gave the following.

.. code-block:: text

   OPEN insertion delay of clk_core   2.167 to 7.874 ns (at most 2.50)
   OPEN skew of clk_core              7621 registers and SRAM pins, 1.214 ns late, 1.098 ns early (at most 0.40)
   INFO   ungated                     475 sinks, 2.167 to 7.828 ns
   INFO   behind main_gate/gate_cell  3474 sinks, 6.213 to 7.874 ns, skew 1.007
   INFO   behind zoom_gate/gate_cell  3674 sinks, 6.183 to 7.829 ns, skew 0.995

At ff the skew was 0.458 ns and the insertion 0.883 to 3.152 ns. Probe P23,
with the same tree code on R25's placement, had reached 0.669 ns at ss.

The deep revision's routing room was measured as for R26 (design review
S13 and S14): the tree database ``4_cts.odb`` was routed globally in a
session of its own with the flow's layer settings and 30 congestion
iterations, and the use of each region was counted from the written route
segments against an estimate of its tracks. With the same procedure R26's
deep revision had 137 units of overflow, and R27's had none. The worst
cuts on met1 and met3 are given in the following table.

.. list-table:: Worst horizontal cut on met1 and met3 by region, own global route of 4_cts.odb
   :header-rows: 1

   * - Region
     - R27 deep
     - R26 deep
     - R26 base
   * - South channel
     - 15 of 68 (22%)
     - 46 of 101 (45%)
     - 19 of 102 (19%)
   * - Band 2, west leg, x < 788 um
     - 776 of 894 (87%)
     - 757 of 827 (92%)
     - 766 of 831 (92%)
   * - Band 2, west leg, x 788 to 1,471 um
     - 820 of 894 (92%)
     - 784 of 827 (95%)
     - 756 of 831 (91%)
   * - Band 2 under the notch, x 1,531 to 2,244 um
     - 569 of 708 (80%)
     - 536 of 675 (79%)
     - 649 of 815 (80%)
   * - Band 2 under the notch, x 2,244 to 2,998 um
     - 574 of 708 (81%)
     - 527 of 675 (78%)
     - 573 of 815 (70%)
   * - North channel
     - 51 of 118 (43%)
     - 88 of 152 (58%)
     - 67 of 152 (44%)

The narrower south and north channels carry less than before, since
fewer nets detour through them, and the west leg's hot cut fell from 95%
to 92%, near the base revision's 91%. The session took 84 minutes on one
thread (pin access most of it).

2. Detailed route
=================

The base revision's detailed route ran its 21 rounds in 1 h 45 min on
seven threads (R26: 2 h 01 min) and ended at 1 violation (R26: 4):

.. list-table:: Router violations after each round, base
   :header-rows: 1

   * - Run
     - Rounds 0 to 20
   * - R27
     - 61,532 / 36,089 / 32,449 / 11,761 / 5,471 / 3,404 / 2,188 / 1,497 /
       1,073 / 955 / 369 / 219 / 124 / 121 / 72 / 40 / 3 / 2 / 2 / 2 / 1
   * - R26
     - 60,823 / 35,557 / 33,647 / 13,382 / 6,248 / 3,689 / 2,386 / 1,834 /
       1,262 / 932 / 439 / 199 / 175 / 137 / 90 / 58 / 19 / 19 / 7 / 5 / 4

The deep revision's detailed route, on seven threads from 02:00 UTC, ended
at 10 violations after 21 rounds (59,156 / 35,560 / 33,614 / 12,784 /
6,261 / 3,362 / 2,240 / 1,746 / 1,398 / 1,168 / 442 / 144 / 45 / 40 / 40 /
40 / 12 / 12 / 10 / 10 / 10). R25's deep ECO route, the last deep route
before it, had stood at 141 after its first route.

3. ECO, base revision
=====================

Round 1 (no slew margin) found 90 nets over the antenna rule on the routed
layout and placed 217 diodes. On the extracted routes it found 2 slew
violations (1 cell resized), no hold endpoint and 1 setup endpoint,
``record_port/rec_tready`` at -0.018 ns at ss, which one resized cell took
to +0.034 ns. It touched 219 cells and routed 141 nets again (46 clock
nets beside touched cells), against R26's 2,310 cells and 6,450 nets with
the margin. Its route went:

.. code-block:: text

   route 1: 3,090 / 1,181 / 1,212 / 1,063 / 874 / 740 / 686 / 651 / 563 / 422 /
            266 / 177 / 98 / 69 / 27 / 26 / 26 / 26 / 18 / 11 / 11
            antenna check: 4 nets over the rule
   route 2: 275 / 51 / 70 / 43 / 43 / 13 / 12 ... 12 (17 rounds)
            antenna check: 1 net over the rule
   route 3: 73 / 15 / 14 / 13 ... 13 (14 rounds)
            antenna check: no net over the rule

It ended at 04:43 UTC with 11 router violations, 10 of them on met1 and
met2 among zoom_view/transform's cells at x = 1,302 to 1,329 um,
y = 1,070 to 1,073 um, and one short to VGND beside the twiddle table at
(1,755.5, 1,049.7) um. Its closing report on its own extraction had setup
at ss +0.01 ns at rec_tready and 15 slew violations. Round 2, with the
margin of 12%, found 83 slew violations, resized 65 cells and placed 1
buffer, touched 66 cells and routed 243 nets again.

Round 2's route ended at 1 violation after 21 rounds (2,359 / 794 / 634 /
363 / 207 / 167 / 153 / 145 / 137 / 82 / 43 / 43 / 1 ... 1). Its antenna
check found 3 nets over the rule, and after their diodes and one more route
none was over and one router violation was left: the met1 short between
``zoom_view/transform/twiddle/_0639_`` and VGND at (1,755.5, 1,049.9) um,
which every route since round 1's had kept, where one of the net's met1
wires crosses the supply rail beside the twiddle table's padded cells. On
its own extraction setup at ss read +0.01 ns at rec_tready, with 10 slew
violations. The final step ended at 05:50 UTC, and the sign-off run
(``make signoff-revision-base``, four jobs on cores 7 to 13) followed.

.. list-table:: Sign-off of R27's base layout against R25's and R26's
   :header-rows: 1

   * - Item
     - R25
     - R26
     - R27
   * - Setup at ss / tt / ff
     - -0.617 / +2.651 / +2.767 ns
     - -0.289 ns at ss
     - -0.039 / +2.023 / +2.379 ns
   * - Worst setup path at ss
     - plane_tready to plane_tdata[20], 7 endpoints
     - rec_tvalid to rec_tready, 1 endpoint
     - zoom_view/transform stage_delay[2] to imag_partial[48], 2 endpoints
   * - Hold at ss / tt / ff
     - +0.501 / +0.150 / +0.074 ns
     - +0.071 ns at ff
     - +0.347 / +0.188 / +0.089 ns
   * - Routing, LVS
     - clean
     - 59 rule faults and 2 shorts, 376 SRAM-edge contacts
     - 1 short (twiddle/_0639_ to VGND), no SRAM-edge contact
   * - DRC (the kit's deck)
     - clean
     - 17 markers
     - clean
   * - Antennas, IR drop, equivalence
     - pass
     - pass
     - pass
   * - Slew / capacitance pins over at ss
     - 750 / 2
     - 179 / 2
     - 18 / 0 (worst main_view/cic_q/_3852_/D, 1.071 ns), none at tt or ff
   * - Port-register skew at ss
     - 0.958 ns
     - 0.808 ns
     - 0.658 ns (4 of 108; zoom bank3 write_count[5], a chain end, at 6.626 ns against a mean of 7.285 ns)
   * - Clock-pin slew at tt
     - 203.91 ps on 16 pins
     - 183.89 ps on 10 pins
     - 197.84 ps on 10 pins
   * - Port buffers
     - pass
     - pass
     - scan_in[5] meets its chain head's SCD pin with no buffer
   * - clk_core insertion and skew at ss (make clock-tree, sign-off's SPEF)
     - 1.985 to 7.120 ns, 1.765 ns
     - 2.432 to 8.384 ns, 1.588 ns
     - 2.276 to 8.180 ns, 1.242 ns

The verdict, from 05:51 to 06:30 UTC:

.. code-block:: text

   SIGNOFF FAIL zoomraster-base (not signed off): 22 passed; failed: routing,
   lvs; open: slack, clocks, electrical, rebuilt, goals

Gate-level simulation, mutants, IR drop, antennas and equivalence passed,
and the final utilization was 38.38% (672,022 um2 of cells). The layout
picture is ``runs/zoomraster_base_r27_final.png``. The slew margin at the global route took the pins over the slew limit at
ss from 179 to 18 and cleared capacitance. The port-buffer item fails
because the scan stitch connects each scan_in pin straight to its chain
head's SCD pin: in R25 and R26 a hold buffer stood on every such net, and
in R27 none was needed on scan_in[5]. Branch ``r28`` puts a buffer beside
each scan_in pin (commit e160b70, not yet run in the flow). The setup miss
lies inside the zoom transform, 0.04 ns, where the flow's extraction read
+0.01 ns at worst. The port-register skew's 4 are chain ends on leaves that
P25's step moves.

The deep revision's round 1 found 84 nets over the antenna rule (249
diodes), 6 slew violations and 1 setup endpoint, rec_tready at -0.060 ns at
ss, which two resized cells and one clone took to +0.081 ns. It touched 257
cells and routed 179 nets again. Its route ended at 1 violation after 21
rounds (2,205 / 320 / 248 / 136 / 111 / 109 / 96 / 89 / 64 / 42 / 10 / 10 /
1 ... 1), and after four antenna rounds no net was over the rule and one
router violation was left, a met1 short between two zoom_view/transform
nets at (1,227.0, 1,042.9) um. On its own extraction setup at ss read
-0.20 ns at rec_tready, with 14 slew violations. Round 2 (margin 12%)
found 93 slew violations, touched 88 cells and routed 319 nets again.

The deep revision's round 2 route ended at 13 router violations after 21
rounds (2,998 / 834 / 711 / 352 / 270 / 206 / 188 / 145 / 145 / 140 / 103 /
78 / 60 / 59 / 59 / 47 / 46 / 46 / 22 / 19 / 13), with no net over the
antenna rule: shorts and spacing faults on met1 and met2 among the zoom
view's sine table (quarter_table) and transform, one of them to VGND. The
final step ended at 06:07 UTC and the sign-off run followed on cores 0 to
6. The items that it had judged when this record was written are given in
the following table.

.. list-table:: Sign-off of R27's deep layout, items judged by 06:36 UTC, against R17's
   :header-rows: 1

   * - Item
     - R17
     - R27
   * - Setup at ss
     - -17.234 ns (98 endpoints, the main view's clock-gate enable)
     - -0.568 ns (1 endpoint, landing_valid to rec_tready)
   * - Antennas
     - 127 nets
     - none (the pending row is now stale and was removed)
   * - LVS
     - 18 shorts, 7,888 SRAM-edge contacts
     - 4 shorts on sine-table nets, no SRAM-edge contact
   * - Slew pins over at ss
     - 3,140, and 34 over capacitance
     - 54 (worst plane_readout/wire2143/A, 1.057 ns), none over capacitance
   * - Port-register skew at ss, clock-pin slew at tt
     - 0.248 ns, 131.1 ps
     - 0.675 ns (2 of 108), 229.31 ps on 5 pins

Equivalence, placement, crossings, the bench, coverage, parasitics,
corners, the constraints' checks, power, IR drop and gate-level simulation
passed. The run ended at 06:50 UTC:

.. code-block:: text

   SIGNOFF FAIL zoomraster-deep (not signed off): 20 passed; failed: antenna,
   clocks; open: routing, drc, lvs, slack, electrical, rebuilt, goals

Antenna failed only on its stale pending row, and clocks on having none;
both rows were corrected afterwards. Sign-off's router check found 12 rule
faults and 5 shorts, and the kit's deck 5 m1.2 markers (R17: 1,941 and
1,938), all in the zoom view's sine table and transform.

4. Probe P25: port registers near the mean clock arrival
========================================================

Sign-off holds every register on a port path within 0.5 ns of the mean
clock arrival of all the clock's registers, and the port budgets count from
that mean. P25 traces the port registers as sign-off does (the capture
registers of paths from non-clock inputs, less ``set_max_delay`` paths, and
the startpoints of every path to an output with an output delay, with
scan_en and test_mode at 0): 108 on clk_core (78 of the readout, 16 of the
record port, 7 scan chain heads and 7 tails) and 210 on pclk, the same 108
names as R26's sign-off. Shift mode finds the same registers, against a bar
of 1.2 ns.

On R27's base global-route database the 108 stood 0.552 ns early to 0.374 ns
late against the mean at ss (4 beyond 0.5 ns, 44 beyond 0.35 ns). The
registers of each leaf agree within 20 ps, so the offsets come from the leaf
groups. The balance on the global routes aims every group at the clock's
latest register, 0.4 ns above the mean: the readout and record groups, which
reach it, stand 0.31 to 0.37 ns late, and the cluster groups that hold the
chain ends, whose balance cells are at the ladder's top, 0.42 to 0.55 ns
early.

``flow/port_balance.tcl`` (branch ``r28``) moves a port register more than
0.30 ns from the mean toward it, where the setup slack allows: an early one
gets a delay cell of its own on its leaf, a late group of mostly port
registers steps its balance cell down, and a single late register moves to
a nearby leaf behind the same gate. Run alone on the database, in one
session on one thread, it gave the following.

.. list-table:: P25, port registers against the mean of all clk_core registers, R27 base global routes
   :header-rows: 1

   * - Corner
     - Before
     - After
   * - ss
     - -0.552 to +0.374 ns, 4 beyond 0.5 ns
     - -0.271 to +0.319 ns
   * - tt
     - worst 0.312 ns
     - worst 0.236 ns
   * - ff
     - worst 0.222 ns
     - worst 0.169 ns

It placed 5 delay cells, stepped one balance cell down and moved one
register. Setup at ss stayed +0.018 ns. Hold went to -0.019 ns on one
scan-in path, which the stage's repair then mended with 8 hold buffers.
No clock pin went over a slew limit, and ``make clock-tree`` read the same.
The record group stays at +0.319 ns, since stepping it down took
rec_tready's setup to -0.255 ns in a first trial. The step stops if a
clock net that it touched has no route guide (FLW-0986), which was seen
once with the edits made before the incremental route opened. P25 was not
run inside the stage, nor routed or extracted.

The path from rec_tvalid to the rec_tready register explains the record
group. On R26's final base layout the record port's 412 cells had their
median at x = 1,704 um, by the zoom mixer, 1.7 mm from their pins on the
west edge, so the path ran three buffers east and seven repeaters back
(2.2 ns in the repeaters alone at ss).

5. Probe P26: the record port beside its pins
=============================================

P26 moves the record port's cells beside their west pins after global
placement (``flow/unit_hold.tcl`` on branch ``r28``): the 378 cells
(3,432 um2) go into a box 200 um wide and 114 um tall at the west end of
the spine, around the pins' height, in their order in x and in y, and
legalization spreads them. The samples then leave the landing registers for
the mixers with a full cycle. P26 also sources P25's step after the first
timing repair. It ran R27's base floorplan through placement, the tree and
the global-route stage in a clone of its own, on one thread (core 14).

Placement and the tree took 14 minutes. The first global route ended
without overflow after 27 extra iterations, and the leaf groups' balance
took their spread from 1.466 to 0.737 ns (R27's base: 2.623 to 1.915 ns).
Before repair, setup at ss was -1.051 ns (9 endpoints) and hold at ff
-0.084 ns (20 endpoints). The stage then stopped in the incremental route
after the slew and capacitance repair, twice in the same place (after 34
and 43 minutes):

.. code-block:: text

   [WARNING GRT-0704] Try reduce the layer adjustment from 35% to 25%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The second attempt had each incremental route write its congestion report
(commit 0d20f42 on ``r28``). Its three markers, each one unit over, lie at
x = 1,331.7 to 1,338.6 um, y = 1,090 to 1,297 um, on nets of the zoom
transform and the main view's level tables. That is band 2's hot cut in the
west leg, which R26's base revision already used at 91% of its tracks on
met1 and met3, and not the record port's box. With that cut at the edge of
its capacity, the record port's move and the repair's buffers took it over.
The base revision's band 2 needs room of its own too, as the deep
revision's got, before either change can be judged.
