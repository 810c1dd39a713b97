..
   -----------------------------------------------------------------------------
   full_pass_fifth.rst : make signoff of both revisions from a clean checkout
   -----------------------------------------------------------------------------

=====================================================================
Run R23: ``make signoff`` of both revisions from a clean checkout
=====================================================================

Run R23 is ``make signoff RECORD=1`` on a fresh clone of commit 136b06a, with
an empty build folder, as a new user would run it. It synthesizes one netlist
(the RTL of run S4), builds both revisions from it side by side on seven
threads each (cores 0 to 6 and 7 to 13), runs a full ``signoff run`` on each
with ``--record``, then the project's own checks on both final layouts and
``make handoff`` for both revisions. The flow is that of
``runs/global_route_repair.rst`` with the macro tops on the gcell grid, every
met3 and met4 track given to global routing, and the ECO and its antenna
rounds of ``runs/sram_edge_faults.rst``.

Run R22 was the same command on commit cb00556, whose flow inputs are those of
136b06a. The machine stopped it in the fourth round of detailed routing. Every
figure recorded from it up to there (the global-route overflow, the repair's
figures and the router's counts of rounds 0 to 3) equals R23's, since every
stage repeats exactly at a fixed thread count.

1. Floorplan, tree and global route
===================================

Both revisions have the spine outline: a die of 3002.42 x 1784.32 um
(5,357,278 um2), notch from x = 1511.10 um, at y = 1300.16 um (base) and
1226.72 um (deep). Synthesis gave 484,083 um2 of cells without the SRAMs,
which starts the base revision at 27.64% and the deep one at 29.48%
(``2_1_floorplan.log``). ``runs/zoomraster_base_r23_grt.png`` shows the base
revision's cells after global routing (``make -f flow/flow.mk flow-picture
STAGE=5_1_grt``): most of the logic lies in the spine between the second
and third macro rows, and a sparser band between the first and second.

.. list-table:: Tree and global route
   :header-rows: 1

   * - Item
     - Base
     - Deep
   * - Hold buffers after the tree
     - 388
     - 355
   * - Global-route overflow
     - 0
     - 0
   * - Usage, met1 / met2 / met3 / met4
     - 48.1 / 41.8 / 43.1 / 16.1%
     - 49.8 / 43.4 / 45.1 / 17.7%
   * - Setup at ss on the global routes, before repair
     - -0.514 ns (7 endpoints)
     - -0.385 ns
   * - Slew and capacitance violations before repair
     - 4,245 and 15
     - 4,534 and 15
   * - After slew, capacitance and timing repair: setup at ss, hold at ff
     - +0.092 ns, +0.147 ns
     - -0.047 ns, +0.152 ns
   * - After antenna repair: setup at ss, slew and capacitance violations
     - -0.035 ns, 952 and 3
     - -0.312 ns, 679 and 10
   * - Nets over the antenna rule after global routing
     - 5
     - 7

The repair on the global routes closed setup, hold, slew and capacitance
before the antenna repair, in both revisions. The antenna diodes then took
setup at ss to -0.035 ns (base) and -0.312 ns (deep) and raised the slew
violations from 125 to 952 and from 131 to 679, since the repair does not run
again after the diodes. Detailed routing thus starts with no overflow, but
not with timing and slew met.

2. Detailed routing
===================

Detailed routing is bounded at round 20 (``flow/droute.mk``), on seven
threads for each revision. The router's counts after each round, and the
time of each round, were:

.. list-table:: Router violations after each round, R23 (minutes of the round)
   :header-rows: 1

   * - Round
     - Base
     - Deep
   * - 0
     - 66,414 (16)
     - 70,423 (18)
   * - 1
     - 43,227 (17)
     - 47,309 (19)
   * - 2
     - 39,834 (14)
     - 45,619 (15)
   * - 3
     - 16,558 (19)
     - 21,325 (26)
   * - 4
     - 8,670 (10)
     - 13,021 (15)
   * - 5
     - 5,878 (6)
     - 9,792 (12)
   * - 6
     - 4,807 (6)
     - 7,750 (10)
   * - 7
     - 3,666 (6)
     - 6,541 (8)
   * - 8
     - 2,934 (9)
     - 5,047 (19)
   * - 9
     - 2,552 (12)
     - not run
   * - 10
     - 1,472 (21)
     - not run
   * - 11
     - 787 (18)
     - not run
   * - 12
     - 722 (11)
     - not run
   * - 13
     - 624 (12)
     - not run
   * - 14
     - 490 (13)
     - not run
   * - 15
     - 412 (16)
     - not run
   * - 16
     - 376 (10)
     - not run
   * - 17
     - 432 (9)
     - not run
   * - 18
     - 338 (10)
     - not run
   * - 19
     - 283 (9)
     - not run
   * - 20
     - 282 (18)
     - not run

The first rounds are close to run R10's (66,837, 38,009, 34,958, 14,604 with
the met1 and met2 adjustments at 0.45 and 0.35), but the later rounds fall more
slowly than in run R18 (2,546, 1,408, 1,099, 819, 698, 561, 375 after rounds
4 to 10 on the outline before the macros moved onto the gcell grid, with
0.45 and 0.35 and 1,167 units of global-route overflow). From round 8 each
round took longer: on seven threads the router used 2.4 of them in round 10
(49 minutes of processor time in 21 minutes), since one batch of its workers
ran for more than nine minutes while the rest waited.

The router's report after round 10 of the base revision
(``5_route_drc.rpt-10.rpt``, 1,472 violations: 881 shorts, 587 spacing, 4
cut spacing) places them as follows:

- 1,076 on met1, 232 on met2, 123 on met4, 37 on met3 and 4 on mcon.
- 1,200 of the nets named in the band y = 1,000 to 1,250 um, x = 1,000 to
  2,000 um belong to the zoom view's sliding DFT (``zoom_view/transform``)
  and 567 to its mixer (``zoom_view/mixer_select.mixer``). The densest
  50 um tiles are at (1,200, 1,050) with 189 violations, (1,250, 1,050) with
  143 and (1,800, 1,050) with 141, just below the notch's west end. The
  cells there fill 52 to 65% of each 25 um tile (from ``5_1_grt.odb``), less
  than the densest tiles of the spine (86 to 92%), so the cause lies in
  what the cells are rather than how densely they stand.
- The met4 violations are spacing between the main view's bank read data
  (``main_view/bank_read_data``) and the VPWR and VGND straps at y = 549 um,
  the top edge of the second macro row, where those nets leave the SRAMs'
  pins.

The first pass (run R6, ``runs/full_pass_first.rst``) had left most of its
violations as met1 shorts between the two transforms' nets and the zoom
mixer's, and padding every cell (probe R7) had made routing worse by packing
the spine harder. The transforms' and the mixer's pin density is thus the
standing cause. The lower met1 and met2 adjustments of probe P15 (0.40 and
0.30, which took the global route to zero overflow) leave the router less
room there than R18 had.

The deep revision was stopped after round 8 (5,047 violations), since its
remaining rounds would not have ended within the time left for this record,
and its seven threads went to probe P17 below. The base revision ended round
20 at 282 violations, after 4 h 20 min of detailed routing (the router's own
figure): 134 on met4 (119 spacing, 15 shorts), 112 on met1, 25 on met2, 10
on met3 and one cut spacing, so the met4 faults at the macro row's top edge
are now nearly half of what is left.

The flow's antenna rounds then found 102 nets over the rule (against 5 after
the repair on the global routes, with a ratio margin of 30), placed 358
diodes, moved 226 cells, and routed again from the start of the router's
rounds: 6,239, 2,008, 1,799, 1,200 and 1,068 violations after its first
five rounds, in 15 minutes. Each of up to three antenna rounds
(``MAX_REPAIR_ANTENNAS_ITER_DRT = 3``, ``flow/route.mk``) runs such a
route, so the antenna repair after detailed routing is a second routing
pass, and its first one was still running when this record was written.
Neither the ECO nor the final layout of the base revision was reached.

3. Probe P17: met1 and met2 adjustments of 0.45 and 0.35
=========================================================

Probe P17 took R23's tree database of the base revision
(``4_cts.odb``) through global routing and detailed routing with the met1
and met2 adjustments of run R18 (0.45 and 0.35) in place of 0.40 and 0.30,
on the seven threads of the stopped deep revision, beside R23's base
revision. The macro tops stayed on the gcell grid and met3 and met4 at 0.

.. list-table:: Base revision, R23 against P17
   :header-rows: 1

   * - Item
     - R23 (0.40, 0.30)
     - P17 (0.45, 0.35)
   * - Global-route overflow
     - 0
     - 0
   * - Usage, met1 / met2 / met3 / met4
     - 48.1 / 41.8 / 43.1 / 16.1%
     - 51.7 / 46.2 / 47.4 / 19.2%
   * - Setup at ss after repair and antenna diodes
     - -0.035 ns
     - -0.025 ns
   * - Hold at ff after repair and antenna diodes
     - +0.112 ns
     - +0.034 ns
   * - Slew and capacitance violations after the diodes
     - 952 and 3
     - 870 and 4


.. list-table:: Router violations after each round, base revision (minutes of the round)
   :header-rows: 1

   * - Round
     - R23
     - P17
   * - 0
     - 66,414 (16)
     - 62,723 (18)
   * - 1
     - 43,227 (17)
     - 36,658 (17)
   * - 2
     - 39,834 (14)
     - 33,991 (16)
   * - 3
     - 16,558 (19)
     - 14,065 (21)
   * - 4
     - 8,670 (10)
     - 6,625 (9)
   * - 5
     - 5,878 (6)
     - 3,929 (7)
   * - 6
     - 4,807 (6)
     - 3,044 (5)
   * - 7
     - 3,666 (6)
     - 2,414 (6)
   * - 8
     - 2,934 (9)
     - 1,893 (8)

Global routing found room for the wires that the higher adjustments took
from met1 and met2 on met3 and met4, without overflow, and the router's
first nine rounds left 6 to 37% fewer violations than R23's, in about the
same time (107 minutes against 101). Hold at ff after the diodes kept less
margin (+0.034 ns against +0.112 ns). P17 was stopped after round 8, so it
gives no figure of the later rounds. The adjustments of 0.45 and 0.35, with zero overflow, are thus
the better start for the next run, together with room for the pins of the
transforms and mixers, which no run has yet given to those units alone.
The flow now keeps 0.45 and 0.35 (``flow/pre_route.tcl``), after R23.

The deep revision's tree database of R23 was then routed globally with the
same adjustments on one thread (P17 deep): no overflow, at a usage of 53.6%
(met1), 48.6% (met2), 49.2% (met3) and 23.3% (met4). Before repair it missed
setup at ss by 3.481 ns and hold by 1.110 ns (ss) and 1.020 ns (ff), far more
than R23's deep revision (-0.385 ns, hold met); after slew, capacitance and
timing repair setup at ss was -0.098 ns (R23: -0.047 ns) and hold at ff
+0.028 ns, with 260 slew violations. Its antenna repair had not ended when
this record was written, and the paths behind the misses before repair were
not read.

4. Not run
==========

- No final layout of R23 was reached within this record, so neither revision
  has an ECO, a GDS, a ``signoff run``, the own checks on a final layout or
  hand-off views from R23. ``runs/signoff.csv``, the README's table of
  sign-off figures and ``signoff/pending`` still give runs R17 and R18,
  except for the floorplan's figures (die and starting utilization), which
  are R23's.
- The base revision's antenna rounds after detailed routing went on after
  this record was written; the deep revision's detailed routing was stopped
  after round 8.
- The antenna margin of the repair on the global routes (30) left 102 nets
  over the rule on the detailed routes; no run has tried a larger margin or
  measured which nets they are.
- Setup, slew and capacitance after the antenna diodes of the global route
  are not repaired again before detailed routing (section 1).
- The clock insertion and skew of R23 were read on the global routes only
  (``runs/clock_tree_floorplan.rst``, run C8 against R23): clk_core at ss
  1.507 to 5.517 ns with 0.688 ns of skew on the base revision.
- LVS, DRC and antennas of a layout with the macro tops on the gcell grid
  (``runs/sram_edge_faults.rst``) were not measured, since no R23 layout
  was finished; the met4 spacing faults at the second macro row's top edge
  in round 10 show that the bank read data nets still meet the supply straps
  where they leave the SRAM pins.
