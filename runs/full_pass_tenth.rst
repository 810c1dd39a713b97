..
   -----------------------------------------------------------------------------
   full_pass_tenth.rst : run R28, band 2 room in both revisions, record port
   beside its pins, port-register balance; probes P27 to P30
   -----------------------------------------------------------------------------

==========================================================================
Run R28: band 2 room in both revisions, record port, port-register balance
==========================================================================

Run R28 builds both revisions with these changes from run R27
(``runs/full_pass_ninth.rst``):

- the base revision takes the same 13.8 um of band 2 room from the south
  and north channels as the deep revision (floorplan section read before
  the run, design review S21 to S25),
- the record port's cells are moved beside their west pins after global
  placement (``flow/unit_hold.tcl``),
- the port registers are brought toward the mean clock arrival on the global
  routes, after the first timing repair (``flow/port_balance.tcl``),
- a buffer stands beside each scan_in pin ahead of its chain head
  (``flow/scan_stitch.tcl``),
- each incremental global route after a repair writes its congestion report,
- the ECO repairs setup to a margin of 0.05 ns, and routes the signal nets
  of the router violations left after its route again from their guides, up
  to twice, each time with its antenna rounds.

Both revisions ran in one clone of branch ``r28``, the base revision on
seven threads (cores 7 to 13) and the deep revision on seven threads
(cores 0 to 6). The build folder started with R27's synthesis results; the
flow synthesized again, and the netlist was byte for byte R27's (``cmp`` of
``1_2_yosys.v``).

The first start (commit bc1e0b5, 07:12 UTC, 28 December) stopped in both
revisions' global-route stage, 22 minutes in, at the port-register balance:

.. code-block:: text

   Error: global_route.tcl, 121 invalid command name "::clock_arrival::measure"

The arrival measure comes with the SDC helper that ``constraints/func.sdc``
sources. The tree stage reads that SDC, but the global-route stage reads the
SDC that the tree stage wrote, which holds numbers and no helper; probe P25
had read ``flow.sdc`` in its own session and so never met this. Commit
93f8fa8 sources the helper where the session lacks it. The stopped start
had gone on into its detailed-route target, which began the global-route
stage again with the old script; it was stopped by hand, and both revisions
ran again from the global-route stage at 08:02 UTC in the same clone at
93f8fa8, with the floorplan, placement and tree stages reused by their
stamps.

1. Placement and tree
=====================

The record port's 378 cells (3,432 um2) were moved into a box of 200 x
114 um at (14.6, 1,073.6) um in both revisions, beside their west pins (on
R26 they had stood 1.7 mm east of them).

2. Global route
===============

Both revisions' first global routes ended without overflow, the base after
17 extra iterations and the deep revision after 20. No incremental route of
the stage overflowed (probe P26, without the base room, had stopped twice
with GRT-0232 after the slew repair). The stage took 38 minutes (base) and
39 minutes (deep).

.. list-table:: Global-route stage of R28 (5_1_grt_repair.rpt): setup at ss, hold at ff, slew / capacitance violations
   :header-rows: 1

   * - Step
     - Base
     - Deep
   * - Before repair
     - -0.546 ns (44 endpoints), -0.138 ns, 4,322 / 15
     - -0.172 ns (2 endpoints), +0.056 ns, 4,925 / 27
   * - After the clock balance
     - -0.584 ns, -0.046 ns, 4,325 / 15
     - -0.606 ns, +0.020 ns, 4,941 / 26
   * - After slew and capacitance repair (margin 20%)
     - -0.348 ns, -0.119 ns, 28 / 0
     - +0.279 ns, -0.024 ns, 60 / 0
   * - After timing repair
     - -0.014 ns (1 endpoint), +0.150 ns, 28 / 0
     - +0.279 ns, -0.012 ns, 60 / 0
   * - After the port-register balance
     - -0.014 ns, +0.064 ns, 28 / 0
     - +0.279 ns, -0.012 ns, 60 / 0
   * - After the antenna repair
     - +0.019 ns, +0.017 ns, 268 / 0
     - +0.239 ns, +0.033 ns, 354 / 0
   * - End of the stage
     - +0.019 ns, +0.150 ns, 5 / 0
     - +0.239 ns, +0.145 ns, 24 / 0

The balance of the leaf groups now worked on both revisions: clk_core's
latest registers of the groups spread 1.710 ns before and 0.879 ns after
(base, 138 delay cells on 139 groups, seven passes; R27: 2.623 to
1.915 ns) and 1.478 to 0.700 ns (deep, 134 delay cells, five passes; R27:
1.428 to 0.598 ns). The port-register balance then moved clk_core's 108
port registers from -0.380 to +0.184 ns of the mean at ss to -0.202 to
+0.184 ns (base, two delay cells) and from -0.393 to +0.155 ns to -0.199 to
+0.155 ns (deep, one delay cell), all within sign-off's 0.5 ns, with setup
unchanged.

Clock-pin slew at tt on the global routes
-----------------------------------------

Sign-off limits the slew at register clock pins to 150 ps at tt, and R27's
sign-off found 10 pins (base, up to 197.84 ps) and 5 pins (deep, up to
229.31 ps) over it, all of the record port. A session of its own read the
base revision's ``5_1_grt.odb`` with the tt Liberty views, the functional
SDC and the global routes' parasitics (``estimate_parasitics
-global_routing``). On R27's base global routes it gave 14 register and
SRAM clock pins over 150 ps, the register pins up to 0.192 ns on the same
record-port leaf that sign-off named, so the estimate reads close to
sign-off there. On R28's base global routes the record port no longer
appears, and 28 register clock pins are over 150 ps, on three leaves:

.. code-block:: text

   clknet_leaf_10_clk_core_regs   6 pins over   0.218-0.219 ns  sinks up to 510 um from the driver
   clknet_leaf_19_clk_core_regs  13 pins over   0.165 ns        sinks up to 340 um
   clknet_leaf_79_zoom_clock      9 pins over   0.171 ns        zoom transform's read_word and the
                                                                transform memory's clk0 (0.234 ns), 619 um

The tree builder hangs the sinks of a sparse region on the nearest leaf of
its H-tree, whose last regions span up to 1.5 mm by 150 um for the
ungated register tree (473 sinks in 39 clusters): leaf 10's buffer at
x = 2,759 um feeds plane_readout's port registers at x = 2,986 um and two
control registers at x = 2,298 um. The fix is probe P30 below; it is not
in R28's flow, so R28 is expected to keep clock-pin slew misses at tt.

3. Detailed route
=================

The base revision's detailed route ran from 08:40 to 10:47 UTC and ended
at 8 violations after 21 rounds (57,199 / 34,083 / 32,325 / 12,621 / 6,251
/ 3,638 / 2,527 / 1,871 / 1,277 / 1,024 / 446 / 160 / 102 / 78 / 73 / 72 /
72 / 72 / 25 / 8 / 8; R27: 1). Seven lie among main_view/transform's
cells at (109.3 to 110.3, 1,203.3 to 1,203.8) um in the west leg, shorts
and spacing faults on met1 between _03613_, _03641_ and _03685_, and one is
a met1 short in zoom_view/cic_q at (2,973.1, 1,067.7) um.

The deep revision's detailed route ran from 08:41 to 11:29 UTC and ended at
18 violations (62,196 / 38,096 / 36,281 / 15,175 / 7,234 / 4,702 / 3,268 /
2,441 / 1,713 / 1,335 / 682 / 490 / 353 / 254 / 156 / 123 / 85 / 85 / 23 /
19 / 18; R27: 10). All but one lie among zoom_view/transform's cells at
x = 1,324.9 to 1,332.3 um in band 2, at the west leg's hot cut; the other
is a met1 short in main_view/transform at x = 164.4 um.

4. ECO and final layouts
========================

Both ECO rounds of both revisions ended with **no router violation** (the
ECO's own count after its route and antenna rounds, FLW-0993), so the
violation rip-up was not needed:

- Base, round 1 (no margin): 85 nets over the antenna rule on the routed
  layout, 307 cells touched, 161 nets routed again, route 2,034 / 331 /
  ... / 1 / 1 / 0 violations, then 7 antenna nets and one more route to 0.
  Round 2 (margin 12%): no antenna net, 72 cells touched, 242 nets routed
  again, 0 violations.
- Deep, round 1: 81 antenna nets, 230 cells, 152 nets, 0 violations;
  round 2: 84 cells, 282 nets, 0 violations.

On the flow's own extraction after round 2, setup at ss read +0.06 ns
(base, plane_readout/plane_tdata[21]) and +0.38 ns (deep,
control/record_running) in the functional mode. The final step wrote
``6_final.odb`` and the GDS of both revisions (deep at 13:33 UTC).

The session ended before sign-off could be run on these layouts, so R28
has no sign-off verdict, and no figure of R28 replaces R27's in the README
table or in ``signoff/pending``. The base revision's final layout is shown
in ``runs/zoomraster_base_r28_final.png``.

5. Probes
=========

P27: base room, record port and port balance to the global route
-----------------------------------------------------------------

P27 ran commit b40e1bf's base revision (the base room, the record move and
the port balance) from the floorplan to the end of the global-route stage
on one thread (core 14). The session's stop ended it inside the stage,
after the first global route (0 overflow, 17 extra iterations) and the
clock balance (spread 2.112 to 1.398 ns), during the slew repair. It gave
no result beyond those; R28 covers the same stage with the later fixes.

P28: one short net routed again from its guides
-----------------------------------------------

On a copy of R27's base ``5_5_eco.odb`` the wire of
``zoom_view/transform/twiddle/_0639_``, the net of the one router violation
left, a met1 short to VGND at (1,755.5, 1,049.9) um, was destroyed and the
net routed again from its five guides (``detailed_route`` on one thread,
eleven rounds before it was stopped). The short stood after every round.
The cause lies in the placement: two of the net's three cells, a nand2_1
above the rail (x = 1,753.98 to 1,755.36 um) and a nand3_1 below it
(x = 1,754.90 to 1,756.74 um), stand under the via stack of a met4 VGND
strap (x = 1,754.33 to 1,755.93 um), whose via2 and via3 pads fill met2 and
met3 over the rail there, so the router crosses the rail on met1. R28's ECO
has the rip-up of such nets (it serves where two signal nets short), but it
does not cure this case.

P29: cells moved off the last markers
-------------------------------------

On the same database, after the rip-up, the cells of the violation's nets
within 1.5 um and a row of the marker were moved out of that box (a
temporary placement blockage while they were legalized, every other cell
locked), and the nets of the moved cells routed again after an incremental
global route (eight router rounds, one thread). The two cells went 27 um
down and 20 um east, since the twiddle table had no free site nearer. The
VGND short cleared, but the route ended at 9 shorts and a spacing fault
among the twiddle table's nets where the moved cells had landed (115 after
the first round, 15 after the sixth, 9 after the eighth). A second move
round made the box larger and moved 26 more nets' cells; it was stopped.
The step is kept on branch ``eco-nudge`` and in no run's flow. The cure
lies earlier: table cells standing under a strap's via stack at a rail
(a placement keep-out there, or less density in the tables).

P30: long leaves cut before the upper levels are rebuilt
--------------------------------------------------------

Branch ``r29`` (commit 6d8d8cc) cuts each leaf whose registers or SRAM clock
pins lie more than 150 um from its buffer into groups within 150 um, in
``flow/post_cts.tcl`` ahead of the upper-level rebuild, and hangs every
group but the nearest on a buffer of the leaf's own master fed from the
leaf buffer's input net, so that its sinks keep their number of levels. Run
alone on R28's base ``4_cts.odb`` it cut 17 leaves, among them the three
above (leaf 10 at 509 um, leaf 19 at 339 um, leaf 79 at 619 um), into two
each. It has not run inside the tree stage, so its effect on the upper
levels, the balance and the slew at tt is not measured.
