..
   -----------------------------------------------------------------------------
   full_pass_sixth.rst : make signoff of both revisions from a clean checkout
   -----------------------------------------------------------------------------

=====================================================================
Run R24: ``make signoff`` of both revisions from a clean checkout
=====================================================================

Run R24 is ``make signoff RECORD=1`` on a fresh clone of commit 494d9e7, with
an empty build folder, on seven threads for each revision (cores 0 to 6 and
7 to 13), started at 02:55 UTC. Its flow differs from run R23's
(``runs/full_pass_fifth.rst``) in three ways:

- Global routing keeps 0.45 of met1 and 0.35 of met2 for detailed routing
  (probe P17), in place of 0.40 and 0.30.
- The met4 straps stop 5 um short of each SRAM's top and bottom edge
  (``flow/pdn.tcl``). In R23 the router left 134 met4 faults after round 20
  of the base revision, the same ones from round 10 on, each between an
  SRAM pin's data or address net and a strap that ran up to the macro edge
  over or beside that pin (at y = 46, 463, 549, 967, 1,300 and 1,719 um, the
  macro rows' edges, in ``5_route_drc.rpt-10.rpt`` and ``-20.rpt``).
- The flow's antenna rounds after detailed routing are left out
  (``SKIP_ANTENNA_REPAIR_POST_DRT = 1``, ``flow/route.mk``); the ECO
  (``flow/eco.tcl``) places diodes on the nets that detailed routing leaves
  over the rule, before its timing repair, and routes them with its other
  changes. In R23 the flow's first antenna round had placed 358 diodes on
  102 nets, moved 226 cells and begun a second detailed route at 6,239
  violations.

1. Floorplan, tree and global route
===================================

The floorplan is R23's (spine outline, die 3002.42 x 1784.32 um, starting
utilization 27.64% and 29.48%). The grid check passed with the straps'
band (``FLW-0924`` in ``2_4_floorplan_pdn.log``), and the tree stage placed
the same 388 (base) and 355 (deep) hold buffers as R23, with the same SRAM
clock pins on the same leaves.

.. list-table:: Tree and global route, R24
   :header-rows: 1

   * - Item
     - Base
     - Deep
   * - Global-route overflow
     - 0
     - 0
   * - Usage, met1 / met2 / met3 / met4
     - 50.8 / 45.1 / 46.9 / 18.9%
     - 53.6 / 49.1 / 48.9 / 22.3%
   * - Before repair: setup at ss, hold at ss and ff (endpoints below zero)
     - -0.580 ns, -0.423 / -0.411 ns (7 setup, 191 hold)
     - -3.545 ns, -0.933 / -0.864 ns (2 setup, 107 hold)
   * - Slew and capacitance violations before repair
     - 4,708 and 18
     - 5,152 and 23
   * - After slew and capacitance repair: slew violations
     - 184
     - 138
   * - After timing repair: setup at ss, hold at ff, slew violations
     - -0.195 ns, +0.143 ns, 206
     - -0.004 ns, +0.143 ns, 169
   * - After antenna repair: setup at ss, hold at ff, slew and capacitance violations
     - -0.523 ns, -0.074 ns (14 endpoints), 859 and 6
     - -0.239 ns, +0.055 ns, 1,010 and 10
   * - Antenna repair: jumpers, diodes (all rounds); nets over the rule after it
     - 262, 5,354; 2
     - 238, 4,559; 9

As in R23 and P17, the antenna repair undoes much of the timing and slew
repair before it (setup at ss from -0.195 to -0.523 ns on the base
revision, 206 to 859 slew violations), and nothing repairs them again before
detailed routing; the ECO takes them on after it. The misses before repair
are larger than R23's (-0.514 ns setup, hold met before repair): the met1
and met2 adjustments of 0.45 and 0.35 lengthen the global routes, as probe
P17 showed on the deep revision. The paths behind them were not read.

The project's clock check on the base revision's ``5_1_grt.odb`` (``make
clock-tree``, parasitics estimated from the global routes, func mode) read
clk_core at ss from 1.937 to 6.602 ns with 1.385 ns of skew (late), and at
ff from 0.795 to 2.705 ns with 0.667 ns, against R23's 1.507 to 5.517 ns
and 0.688 ns at ss on the same tree (``runs/clock_tree_floorplan.rst``,
section 5). The latest sink is the clock pin clk1 of
``main_view/hist_memory2``, which the tree stage hung on a leaf 424 um from
its driver (``FLW-0962`` in ``4_1_cts.log``); the sinks behind the main
view's clock gate span 5.340 to 6.602 ns and those behind the zoom view's
4.841 to 6.116 ns. The clock nets are routed on met3 and met4 only, which
the higher met1 and met2 adjustments leave more crowded, so the late
arrivals and the hold misses before repair fit longer clock routes; which
nets detour was not read.

2. Probe P18: repair again after the antenna diodes
===================================================

Probe P18 took R24's base tree database (``4_cts.odb``) through the global
route stage with ``flow/post_grt.tcl`` of commit 479fb79, on four threads
beside R24. After the antenna repair it repairs slew, capacitance and
timing once more, then gives the nets left over the rule one more antenna
round. Everything up to the antenna repair repeated R24's figures exactly.

Three probes on the same tree database, each routing it globally and
repairing antennas once before calling the resizer, found why the repair
had not been run there: ``repair_design`` stops with EST-0104
(inconsistent parasitics state) after an antenna repair, also when that
repair runs inside an incremental global route and when it places diodes
alone (``-diode_only``). Estimating the parasitics from placement once and
then from the global routes again lets it run. Routing the whole block
globally again also let it run, but took setup at ss to -2.702 ns with
1,156 slew violations, so the flow does not do that.

.. list-table:: Base revision at global route, R24 against P18
   :header-rows: 1

   * - Item
     - R24
     - P18
   * - Global-route overflow
     - 0
     - 0
   * - Setup at ss after antenna repair
     - -0.523 ns (10 endpoints)
     - -0.523 ns (10 endpoints)
   * - After the repair that follows the diodes: setup at ss, hold at ff, slew and capacitance violations
     - not run
     - +0.078 ns, +0.143 ns, 124 and 1
   * - After the last antenna round (20 nets, 153 diodes): setup at ss, hold at ff, slew and capacitance violations
     - not run
     - +0.077 ns, -0.016 ns (3 endpoints), 168 and 1
   * - Nets over the antenna rule at the end of the stage
     - 2
     - 0
   * - Stage time on seven (R24) and four (P18) threads
     - 30 min
     - 33 min

The flow keeps this repair from commit 479fb79 on (merged after R24 was
started, so R24 itself does not have it). P18 was not routed in detail.

3. Detailed routing
===================

Detailed routing is bounded at round 20 (``flow/droute.mk``), on seven
threads for each revision. The router's counts after each round, with the
minutes of the round (its own elapsed time), were:

.. list-table:: Router violations after each round (minutes of the round)
   :header-rows: 1

   * - Round
     - R24 base
     - R24 deep
     - R23 base
   * - 0
     - 61,707 (21)
     - 65,615 (24)
     - 66,414
   * - 1
     - 36,588 (20)
     - 40,640 (22)
     - 43,227
   * - 2
     - 33,752 (15)
     - 38,228 (18)
     - 39,834
   * - 3
     - 13,677 (20)
     - 16,346 (27)
     - 16,558
   * - 4
     - 6,792 (10)
     - 8,799 (18)
     - 8,670
   * - 5
     - 4,118 (7)
     - 6,335 (14)
     - 5,878
   * - 6
     - 3,009 (6)
     - 4,816 (10)
     - 4,807
   * - 7
     - 2,406 (6)
     - 4,148 (8)
     - 3,666
   * - 8
     - 1,906 (9)
     - 3,078 (17)
     - 2,934
   * - 9
     - 1,393 (12)
     - 2,609 (17)
     - 2,552
   * - 10
     - 577 (16)
     - 1,632 (13)
     - 1,472
   * - 11
     - 355 (9)
     - 1,045 (18)
     - 787
   * - 12
     - 283 (6)
     - 771 (26)
     - 722
   * - 13
     - 213 (5)
     - 651 (15)
     - 624
   * - 14
     - 162 (8)
     - 524 (11)
     - 490
   * - 15
     - 140 (9)
     - 488 (19)
     - 412
   * - 16
     - 117 (8)
     - 430 (13)
     - 376
   * - 17
     - 122 (8)
     - 760 (9)
     - 432
   * - 18
     - 65 (4)
     - 255 (8)
     - 338
   * - 19
     - 34 (1)
     - 207 (13)
     - 283
   * - 20
     - 16 (0)
     - 152 (8)
     - 282

The base revision's detailed route took 3 h 20 min (the router's figure,
against 4 h 20 min in R23) and ended round 20 at 16 violations: 10 shorts
and 3 spacing faults on met1 and 3 shorts on met2, all at x = 1,745 to
1,875 um, y = 1,044 to 1,111 um, among the nets of the zoom view's mixer
table (``zoom_view/mixer_select.mixer/quarter_table``) and the zoom
transform's twiddle table, four of them against VPWR or VGND rails. No
met4 fault is left: in R23 the 134 met4 faults at the macro rows' edges
had stood from round 10 to round 20. From round 10 on, R24's counts lie
between a third and a twentieth of R23's.

The deep revision's detailed route took 5 h 28 min and ended round 20 at
152 violations (met1 67 shorts and 47 spacing, met2 28 shorts and 9
spacing, met3 one spacing), at x = 241 to 2,153 um, y = 973 to 1,273 um,
among the nets of the zoom view's mixer (113 of the named nets), the zoom
transform (81) and the main transform (68); none on met4.

4. ECO of the base revision
===========================

The ECO stage (``flow/eco.tcl``) read the routed base layout with its
extracted parasitics at both corners. Before the ECO, the flow's
constraints gave setup at ss -0.39 ns (``zoom_view/transform``), hold
below zero (total -1.723 ns) and 2,361 pins over the slew limit
(``5_4_eco_timing.rpt``). It then:

- found 91 nets over the antenna rule on the detailed routes (110 pins) and
  placed 279 diodes on them (``FLW-0970``, ``GRT-0015`` in ``5_4_eco.log``);
- repaired 365 slew and 4 capacitance violations (312 cells resized, 19
  buffers), found no setup violation on its own estimates, and placed 22
  hold buffers;
- touched 632 cells, and routed 1,313 nets again, 154 of them clock nets
  beside touched cells.

Its detailed route began again at 15,358 violations in its first round,
against the 16 that the router had left; which faults make up that count
was not read.

The ECO's first two rounds left 53,705 and 37,580 violations (26 and 19
minutes): its detailed route of 1,313 nets took as long as the block's
first route and began from nearly as many faults, so the bound of twelve
rounds (``flow/eco_route.tcl``) ends it far from R24's 16. That the ECO's
route starts over was also seen in run R17 (21,831 after its first round,
580 after its thirteenth, against 432 before it), and its cause was not
found.

5. Probe P19: sign-off of the base revision's route before the ECO
==================================================================

To measure R24's detailed route while the ECO ran, probe P19 wrote the
final layout straight from the base revision's ``5_route.odb`` (the flow's
final step, ``do-6_final.sdc do-6_report do-gds``, in a clone of 494d9e7 with
a copy of R24's build, without the ECO) and ran ``signoff run
signoff/zoomraster.toml -D variant=base -j 4`` on it, in an output folder of
its own, without ``--record``. It is thus the sign-off of a layout that the
flow does not hand off: no timing, slew or antenna repair after detailed
routing.

.. list-table:: Sign-off of the base revision's detailed route without the ECO (P19), against R17's base revision after its ECO
   :header-rows: 1

   * - Check
     - P19
     - R17 base
   * - routing
     - 16 violations (met1 10 shorts and 3 spacing, met2 3 shorts), 10 shorts between nets, 4 of them with VGND or VPWR
     - 561 violations, 61 shorts
   * - lvs
     - 6 shorts, the router's; no other fault, and no wire contact at an SRAM edge
     - 9 shorts, 2,296 wire contacts at SRAM edges
   * - antenna
     - 91 nets (the ECO's repair not run)
     - 108 nets
   * - slack, setup at ss (func)
     - -1.064 ns, 15 endpoints, all in the zoom view's transform
     - -10.267 ns (main view clock-gate enable)
   * - slack, hold at tt and ff (both modes)
     - -0.077 and -0.059 ns, one endpoint (scan input of the core reset synchronizer's first stage)
     - +0.024 and -0.008 ns
   * - electrical: pins over the slew limit at ss, tt, ff; capacitance at ss
     - 2,752, 133, 52 (worst 5.007 ns at ss, a zoom transform net with an antenna diode); 5 pins
     - 2,863 at ss; 53 pins
   * - clocks: port-register skew at ss and tt, clock-pin slew at tt
     - 0.973 ns (21 of 108) and 0.544 ns (2); 200.9 ps on 16 pins
     - 0.744 ns (2 of 108); 204.2 ps on 8 pins
   * - drc (the kit's deck)
     - 5 markers, all m1.2, at the router's faults
     - 718 markers in 9 rules
   * - ir, grid, power, parasitics, corners, equiv, rtl, macros, placement, structure, crossings, size, design, bench, coverage, gatesim, mutants, sdc, constrained, exceptions
     - pass
     - pass
   * - goals
     - fail: die 5,357,278 um2 against at most 4,710,000
     - (R17's verdict was SIGNOFF OPEN)

The router's 16 faults are all that the routing and LVS checks find: the
straps' band and the macro tops on the gcell grid left no met4 fault, no
wire contact at an SRAM edge, and no supply short outside the router's own
four. What stands between this route and sign-off is timing and slew on
the extracted routes, the 91 antenna nets, and the clock tree's skew at the
port registers, which is what the ECO is for.

P19's verdict is SIGNOFF FAIL: besides the open checks above, ``goals``
fails on the die area (listed in ``signoff/pending`` as die_area_um2, which
this check does not take as open), and ``record`` fails since P19 was not
recorded and its figures differ from R17's in ``runs/signoff.csv`` (setup at
ss -1.064 against -10.267 ns, wire length 3,374,100 against 3,525,000 um,
cell area 649,780 against 634,440 um2). Why R17's run gave SIGNOFF OPEN
with a die of 5,340,945 um2 against the same goal was not looked into.

6. Why the ECO's route starts over
==================================

Three detailed routes of one round each, on seven threads, on copies of
R24's base databases, in sessions of their own:

.. list-table:: First router round after reading the routed layout
   :header-rows: 1

   * - Case
     - Violations after round 0
     - Minutes
   * - B: ``5_route.odb`` read again, fillers removed, nothing changed
     - 16
     - 3
   * - C: as B, then an empty incremental global route (``flow/pre_route.tcl``, ``global_route -start_incremental`` and ``-end_incremental``); the 591,312 guides stay the same
     - 16
     - 3
   * - E: as B, then the wires of the 2,920 nets that have none in the ECO's ``5_4_eco_groute.odb`` destroyed, guides kept, no cell changed
     - 20,354
     - 9
   * - The ECO itself (``5_4_eco_groute.odb``: 632 cells touched, 279 diodes, new guides for the touched nets)
     - 53,705
     - 26

So the router does continue a finished route in a new session, and an
empty incremental global route changes nothing; destroying the wires of a
few thousand nets spread over the spine costs a fifth of a full first
round by itself, and the ECO's cell changes and new guides the rest. The
ECO's database lacks wires on 2,961 nets, where the ECO reported routing
1,313 again (``FLW-0962``). A copy of ``flow/eco.tcl`` that counts the nets
without wire after each step, run on the same ``5_route.odb`` and
``5_route.spef`` (the ECO's repair repeated exactly: 279 diodes, 632 cells
touched), found:

.. list-table:: Nets without wire after each step of the ECO (base revision of R24)
   :header-rows: 1

   * - Step
     - Nets without wire
   * - Routed layout read, fillers removed
     - 0
   * - Antenna repair (diodes on 91 nets)
     - 91
   * - ``global_route -start_incremental``
     - 91
   * - ``repair_design``
     - 110
   * - Setup and hold repair (func, then hold in shift)
     - 132
   * - Legalization of the touched cells
     - 132
   * - The ECO's own ``dbWire_destroy`` on the nets it routes again
     - 1,313
   * - ``global_route -end_incremental``
     - 2,961

The incremental global route thus removes the detailed wires of 1,648 nets
beyond those that the ECO chose to route again, more than doubling what
detailed routing must redo. With the met1 and met2 adjustments set to 0 in
the ECO's session (the same count, run again), it removed 2,573 - 1,313 =
1,260 beyond them, so the lack of room on those layers explains only a
quarter of them. The global router marks a net for rerouting whenever one
of its cells changes during the incremental session. That the resizer's
trials, which it undoes, also mark their nets was tested and ruled out:
with the incremental session started only after the repairs, ahead of the
legalization, and each net of the ECO's own list marked by reconnecting
one of its pins, the route still removed 2,783 - 1,313 = 1,470 nets'
wires beyond the ECO's. The cause is thus in the legalization of the
touched cells or in the global router's own incremental rerouting, and was
not found. With the incremental session opened only after the legalization
(the same count again), the route left exactly the ECO's 1,313 nets without
wire.

``flow/eco.tcl`` now opens the incremental global route there, after the
repair and the legalization, and marks each net of its list by connecting
one of its pins again. Run on R24's base route in a session of its own, it
repeated the ECO's repair exactly (279 diodes, 365 slew violations, 312
cells resized, 22 hold buffers, 632 cells touched, 1,313 nets), left 1,313
nets without wire, and the router's first round on its database ended at
11,675 violations in 4.5 minutes, against 53,705 in 26 minutes for R24's
ECO. The ECO's own detailed route (``flow/eco_route.tcl`` of efe0190, on
that database, seven threads) then left 11,675 / 2,992 / 2,616 / 1,451 /
1,023 / 755 / 671 / 398 / 376 violations after its first nine rounds, in
31 minutes; R24's ECO had left 53,705 / 37,580 / 33,038 after three rounds
in 58 minutes, and R17's 580 after thirteen. It was still routing when this
record was written, so its last rounds, its antenna rounds and its result
are not known; at round 8 it stood far above the 16 violations that
detailed routing had left before the ECO.

``runs/zoomraster_base_r24_route.png`` shows P19's final layout (``make -f
flow/flow.mk flow-picture STAGE=6_final`` on its build): the SRAMs in grey,
the density of standard cells in blue, most of the logic in the spine
between the second and third macro rows.

7. Not run
==========

- R24's ECOs were stopped: the base revision's after its third round
  (53,705, 37,580 and 33,038 violations, with the ECO script of 494d9e7),
  the deep revision's as it began, since neither would have ended within
  the session. So R24 has no final layout, GDS, ``signoff run``, own checks
  or hand-off views of its own, and ``runs/signoff.csv``, the README's table
  and ``signoff/pending`` still give runs R17 and R18 (the die and starting
  utilization: R23, which R24 repeats).
- P19 is a sign-off of the base revision's route without the ECO, not of
  the flow's result; it was not recorded.
- The repair after the antenna diodes (P18) and the ECO's later
  incremental global route (section 6) have not run in a full pass; the
  latter was measured through the router's first round only.
- The deep revision's route was not signed off, and the paths behind its
  setup miss of 3.545 ns before the repair on the global routes were not
  read.
- The clock tree's insertion and skew were read on R24's global routes only
  (section 1); the port-register skew (0.973 ns at ss) and clock-pin slew
  (200.9 ps at tt) come from P19.
