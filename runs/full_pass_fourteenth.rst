..
   -----------------------------------------------------------------------------
   full_pass_fourteenth.rst : runs R32 and R33, antenna buffers at SRAM inputs
   -----------------------------------------------------------------------------

=====================================================================
Runs R32 and R33: buffers at SRAM inputs over the antenna rule
=====================================================================

Run R32 takes R31's detailed routes of both revisions (commit dd67339 up to
the detailed route) through the ECO of commit b0dae6a. Run R33 builds both
revisions again from the RTL up to the detailed route at commit 2238a8b.
R32's base revision ran on seven threads (cores 8 to 14) and its deep
revision on eight (cores 0 to 7); R33's base ran on seven (cores 0 to 6)
and its deep on eight (cores 7 to 14), beside R32.

1. Antenna faults after R31's detailed routes
=============================================

The nets over the antenna rule in the check at the start of R31's first ECO
round (``5_4_eco_antennas_before.log``) were read pin by pin:

.. list-table:: Pins over the antenna rule on R31's detailed routes
   :header-rows: 1

   * - Figure
     - Base
     - Deep
   * - Nets; pin and layer entries (a pin over the rule on two layers
       counts twice)
     - 92; 110
     - 85; 110
   * - Entries by layer: met1, met2, met3, met4
     - 8, 2, 80, 21
     - 7, 2, 83, 18
   * - Entries at SRAM input pins
     - 30 (29 pins)
     - 16 (16 pins)

The SRAM input pins carry a gate area of 0.06 um2 in the flow's view of the
macro. Their side-area ratios on met3 and met4 run from 1,850 to 12,966
(base), and seven are above 11,600, the most that the rule allows a metal
with any amount of diode diffusion. Diodes cannot mend them: the global
route's repair had already stacked up to eleven diodes beside such pins
(main_view/hist_memory3/net2093, addr0[0], 11 diodes at x = 1,390 um), and
three of the five nets still over the rule after R31's second antenna round
were SRAM inputs (11,745 against 9,407 on that net).

Two other causes were seen on single nets of the base revision, read from
the routed database and the global route's guides:

- net1940 (wire1941 to main_view/level/exponent[0][11]): 551 um of met3
  into the register's D input. The global route's antenna repair had put a
  met4 jumper on it (one met4 guide box beside the register) and eleven
  diodes; the detailed route ran the whole length on met3 and used no met4,
  and the ratio came to 5,598 against 5,582. The global route inserted 202
  jumpers on the base revision and 207 on the deep one.
- zoom_view/mixed_i[0] and [1]: 5,395 and 5,388 at a scan input beside
  their driver. The ECO's repeaters had moved the far loads of these nets to
  new nets before the antenna check, and the old wire, still running to
  them, counted against the loads that stayed. These two nets got diodes
  for nothing.

For the other nets over the rule on met3 the guides hold met3 alone (one to
three boxes) and the detailed route follows them; why the global route's
check passed them with its margin of 30% was not found.

2. Run R32: ECO of commit b0dae6a on R31's detailed routes
==========================================================

Commit b0dae6a gives each SRAM input pin over the rule a buf_8 of its own
beside the macro edge (``flow/eco_antennas.tcl``), whose input has 12 times
the pin's gate area, and places the ECO's diodes with a ratio margin of 30%,
in the first check and in each antenna round. The first round's check is
otherwise R31's.

.. list-table:: First ECO round
   :header-rows: 1

   * - Figure
     - Base R31
     - Base R32
     - Deep R31
     - Deep R32
   * - Buffers at SRAM inputs; diodes
     - 0; 396
     - 29; 295
     - 0; 297
     - 16; 425
   * - Cells touched, nets routed again (clock nets beside touched cells)
     - 419, 212 (72)
     - 347, 375 (124)
     - 342, 297 (115)
     - 486, 465 (176)
   * - Router violations at the end of the first ECO route
     - 33
     - 184
     - not reached
     - 68
   * - Nets over the antenna rule after each route
     - 15, 5, (stopped)
     - 8, 1, 0
     -
     - 4, 1, 0
   * - Router violations at the end of the antenna rounds' routes
     - 40, (stopped)
     - 208, 208
     -
     - 139, 232

The antenna rounds now end with no net over the rule after two rounds in
both revisions, where R31's base revision still had 5 after two. The
router's violations did not follow: the first ECO route of the base
revision went 5,536 / 1,779 / 1,534 / ... / 203 / 184, the second 2,105 /
958 / ... / 225 / 208, the third 726 / 357 / ... / 208 / 208. Its 208
violations (126 shorts, 81 metal spacing, 1 cut spacing) lie in two boxes
of 100 um in the zoom view's transform, x 1,100 to 1,300 um and y 1,000 to
1,100 um. In the deep revision 159 of 232 lie at x 200 to 300 um, y 1,000
to 1,100 um, and 59 at x 1,300 um. In the base revision's hot box, 13 of
1,979 cells are new, moved or resized by the ECO (8 diodes, 4 buf_16
repeaters, 1 nand2_2); the cause of the cluster was not established. Both
revisions then entered the rip-up rounds of ``flow/eco_route.tcl`` (61 and
74 nets routed again from their guides in the first). The first rip-up
route ended at 222 (base, 1,900 / 1,020 / ... / 248 / 222) and 232 (deep),
and did not clear the clusters: the base revision's remaining faults are
shorts and spacing faults on met1 and met2 between the zoom transform's own
signal nets (zoom_view/transform/_05292_ and net3650, 10 markers at x 1,218
um, y 1,050 um, and their neighbours). R32 was stopped at 02:14 UTC, in the
base revision's antenna round after its first rip-up (1 net over the rule)
and in the deep revision's second rip-up route (644 after five rounds), to
give R33's detailed routes the cores. It has no sign-off verdict.

3. Run R33: global routes of commit 2238a8b
===========================================

Commit 2238a8b puts the buffers of ``flow/eco_antennas.tcl`` on the SRAM
inputs over the rule at the global-route stage too, ahead of the diode
repair and inside an incremental route (``flow/post_grt.tcl``). It also lets
a late port register move to an earlier leaf up to 0.45 ns from the mean
(was: 0.30 ns), and in the ECO takes the wires of nets that the repeaters
changed off before the antenna check. The synthesized netlist, floorplan,
placement and tree are R31's (the stages ran again and gave the same
figures).

.. list-table:: End of the global-route stage
   :header-rows: 1

   * - Figure
     - Base R31
     - Base R33
     - Deep R31
     - Deep R33
   * - Nets over the rule at the first check
     - not read
     - 559
     - not read
     - 649
   * - Buffers at SRAM inputs
     - 0
     - 60
     - 0
     - 48
   * - Diodes, all rounds
     - 4,759
     - 2,903
     - 5,368
     - 3,392
   * - Nets over the rule at the end
     - 1
     - 0
     - 7
     - 1
   * - Setup at ss; hold at ff
     - +1.042; +0.150 ns
     - +1.056; +0.150 ns
     - +0.021; +0.095 ns
     - +0.042; +0.148 ns
   * - Slew violations
     - 5
     - 5
     - 43
     - 78
   * - Port registers from the mean, after the balance
     - -0.211 to +0.158 ns
     - -0.211 to +0.158 ns
     - -0.294 to +0.656 ns
     - -0.294 to +0.656 ns

With the buffers the stage placed 39% (base) and 37% (deep) fewer diodes.
The wider target of the port balance moved no register on the deep
revision (0 moved, 8 left in place, as in R31); which of its conditions
(the reach of 100 um, the same branch behind the gate, the target of
0.45 ns, the setup slack) held each register back was not read. The deep
port registers therefore end as in R31, and their skew is still expected
to miss the 0.5 ns bar.

The late registers were then read on R33's deep global route (OpenSTA at
ss, the global routes' parasitics, offsets from the mean of clk_core as the
port balance takes them). All eight are behind the main view's clock gate
(main_gate/gate_cell), and each stands 0.04 to 0.17 ns after the mean of its
own leaf: main_view/bank3/word_data[26] at +0.656 ns on a leaf whose mean
is +0.485 ns. For four of them a leaf of the same branch within the reach
of 100 um lies inside the new target: memory_write_address[2] and [5] of
bank3 (+0.517 ns) have clknet_leaf_296_main_clock at +0.323 ns, 83 and 96
um away, and word_data[3] and [4] of bank2 (+0.478 and +0.532 ns) have
clknet_leaf_0_main_clock at +0.425 ns, 86 and 97 um away. The two
word_data registers of bank3 have no leaf under +0.47 ns within 100 um. So
for at least four registers a condition other than the reach or the target
held them. It is not the setup slack at capture, which is 3.0 ns or more
at every data and scan input of those four (OpenSTA on the same session);
and a copy of the balance's late-register pass with tracing, run once on
the stage's final database with its incremental routes and legalization
left out, found a leaf for each of the four (clknet_leaf_296_main_clock for
both memory_write_address registers, clknet_leaf_0_main_clock for
word_data[3], clknet_leaf_368_main_clock for word_data[4]) and none for the
other four. Why the stage's own passes, run before the antenna diodes and
the repair that follows them, moved none was not found. The stage times
the port paths with the constraints that the tree stage wrote, whose port
budgets were fixed when they were read, while the traced copy read
``constraints/flow.sdc`` on the routed tree; the setup slack that the stage
itself saw at these registers was not read. The deep revision's slew violations at the end of
the stage rose from 43 to 78.

R33's detailed routes started at 01:05 UTC; their first rounds left 57,036
(base; R31: 56,873) and 63,158 (deep; R31: 63,768) violations. The base
route ended at 02:49 UTC with 10 violations after 21 rounds (57,036 /
33,762 / 31,402 / 11,134 / 4,612 / ... / 12 / 10 / 10; R31: 1), beside
R32's ECO until 02:14. The deep route ended at 04:11 UTC with 106
violations after 21 rounds (63,158 / 39,028 / 37,640 / ... / 151 / 106; R31:
92).

The base revision's ECO (first round) then started on cores 0 to 6. Its
check on the detailed route found 69 nets over the antenna rule (R31: 92),
with 15 entries at 14 SRAM input pins (R31: 30 at 29): 5 on met3 and 10
on met4, at pins that the global route's check had passed. The ECO gave
them 14 buffers and the other nets 233 diodes (R32 on R31's route: 29 and
295); with 18 repeaters and one dummy load taken out, it touched 266 cells
and routes 293 nets again (R32: 347 and 375). The wires of 18 nets that the
repeaters changed were taken off ahead of the check (commit 2238a8b's
change, here run for the first time).

4. Run R33: the first ECO round
===============================

The base revision's first ECO route was stopped with the session that ran
it, 17 rounds in (39 violations), after its database ahead of the route
(``5_4_eco_groute.odb``) had been written. Both revisions' stage databases
were kept, and at 04:39 UTC the ECO began again from them in the same
checkout (commit 2238a8b, so that the stage stamps still held): the base
revision's ECO route from ``5_4_eco_groute.odb`` on seven threads (cores 0
to 6), and the deep revision's whole first ECO round from its detailed
route on eight (cores 7 to 14).

The deep revision's first round, on its detailed route with 106
violations, took the stale wires off 31 nets, placed 32 repeaters, found 78
nets over the antenna rule, and gave them 10 buffers at SRAM inputs and 248
diodes; it touched 301 cells and routes 408 nets again (R32 on R31's deep
route: 16 buffers, 425 diodes, 486 cells, 465 nets).

Router violations at the end of each round of the ECO's detailed routes
(rounds 0 to 20; each antenna round is a detailed route that begins again):

.. list-table::
   :header-rows: 1

   * - Route
     - Violations after each round
     - Nets over the antenna rule after it
   * - Base, ECO route
     - 4,058 / 1,511 / 1,330 / 1,077 / 993 / 898 / 808 / 723 / 581 / 520 /
       318 / 317 / 176 / 124 / 117 / 117 / 39 / 39 / 5 / 5 / 5
     - 6
   * - Base, antenna round 1
     - 1,747 / 1,147 / 925 / 824 / 716 / 679 / 613 / 580 / 561 / 532 /
       364 / 260 / 214 / 159 / 159 / 115 / 77 / 77 / 16 / 15 / 15
     - 3
   * - Base, antenna round 2
     - 1,104 / ... / 252 / 577 / 161 / 132 after round 19, when last read
       at 08:28 UTC
     - not reached
   * - Deep, ECO route
     - 8,641 / 4,485 / 3,982 / 3,462 / 3,149 / 2,949 / 2,735 / 2,483 /
       1,975 / 1,782 / 1,322 / 833 / 751 / 608 / 553 / 545 / 487 / 791 /
       233 / 220 / 109
     - 8
   * - Deep, antenna round 1
     - 2,062 / ... / 461 / 460 after round 11, when last read at 08:28 UTC
     - not reached

The base revision's rounds repeat those of the stopped route up to its
17th (39), which is the expected result at a fixed thread count. Each of
the base revision's routes took about 50 minutes; the deep revision's
rounds took 4 to 9 minutes each, mostly on one or two threads
(cpu time 18 min 30 s for 8 min 44 s elapsed in round 8).

5. Cell density in band 2 (probe P33)
=====================================

The cell area of R33's ``5_route.odb`` was read in 40 um squares by an
OpenROAD Python session (logic cells against all standard cells, fill and
decap counting as free; squares less than half covered by rows left out):

- Band 2 (y 960 to 1,320 um) stands at 54 to 60% a row of squares in the
  base revision and at 57 to 67% in the deep revision, whose notch takes
  part of the band; outside y 920 to 1,320 um every row stands below 30%.
- Squares over 70%: 44 of 1,091 (base) and 113 of 1,053 (deep); over 80%:
  5 and 21. The densest deep squares are the zoom view's CIC at the east
  edge (x 2,960, y 1,080: 97.2%), the west edge of band 2 (x 0, y 1,120:
  91.5%) and the zoom view's half-band filter (x 2,200, y 1,040: 85.9%).
  Band 2's squares average 55.9% (base) and 61.2% (deep).

R33's deep detailed route left its 106 violations in four boxes:

.. list-table::
   :header-rows: 1

   * - Box (um)
     - Violations
     - Densest square, mean of the box's squares
   * - x 80 to 200, y 1,000 to 1,200
     - 45
     - 86.1%, 66.7%
   * - x 2,080 to 2,240, y 880 to 1,000
     - 36
     - 61.8%, 44.2%
   * - x 2,880 to 3,000, y 1,080 to 1,120
     - 11
     - 97.2%, 73.5%
   * - x 1,280 to 1,400, y 1,000 to 1,080
     - 8
     - 77.9%, 64.4%

Three of the boxes, with 64 of the violations, hold squares well above the
band's mean; the fourth, with 36, does not. Of R32's ECO clusters (section
2), the deep ones lie in dense squares (x 200 to 320 um reaches 86.7%, mean
62.9%; x 1,280 to 1,360 um 77.9%, mean 63.7%), and the base one does not
(x 1,080 to 1,320 um, y 960 to 1,120 um: 67.6%, mean 54.9%). Density is
therefore a cause of most of the faults but not of all; the others' cause
was not found.

The same squares were read on the deep revision's databases of the earlier
stages, by a Tcl session of OpenROAD, as cell area against the rows' area
(taps counting as free, so the figures differ a little from the ones
above), with the cells counted by kind:

.. list-table::
   :header-rows: 1

   * - Stage
     - Squares over 70% / 80%
     - Densest
     - Cells added (kind)
   * - ``3_place``
     - 24 / 1
     - 96.8%
     - 64,888 logic, 4,297 buffers, 988 clock cells
   * - ``4_cts``
     - 71 / 10
     - 97.0%
     - 1,722 clock cells, 667 delay cells, 119 buffers
   * - ``5_1_grt``
     - 117 / 20
     - 97.6%
     - 3,392 diodes, 859 buffers, 492 delay cells, 192 clock cells

So the squares over 70% come mostly from what the tree and global-route
stages insert, each cell legalized next to the pins that it serves, and not
from the placement itself. Padding, as a probe on the deep ``3_place``
database, each cell that stands in a square over 70%, 60% or 55% by one site
on both sides and legalizing again left 17, 16 and 18 squares over 70% (max
displacement 31 to 40 um, wire length up to 3% longer): it does not thin the
band, which averages about 61%, and it comes before the cells that make the
peaks. The global placement stops at an overflow of 0.22
(``flow/place.mk``). A cure needs a new placement and tree; it is not part
of R33.

6. Probe P34: the deep port registers read again
================================================

The leaf search of ``flow/port_balance.tcl`` was copied into a session that
loads the deep ``5_1_grt.odb`` with the constraints that the stage itself
uses (``5_1_grt.sdc``, written by the tree stage), reads the global route's
guides back and estimates parasitics from them. It read the eight late port
registers at -0.672 to -0.360 ns from the mean (the stage's own report:
+0.384 to +0.658 ns), and their nearest leaves at similar offsets, so the
two sessions' means lie about 1.2 ns apart. Which of them is true was not
established, and no fix was made: sign-off's own reading on a final deep
layout decides. The group step, which could hold the registers back without
trying a leaf, does not apply to them: each belongs to a leaf group of 40 to
58 registers with one or two port registers, under the half that the step
needs.

7. End of R33
=============

Each antenna round raised the router's violations where it cleared nets
over the rule: the base revision went from 5 violations with 6 nets over
the rule after its ECO route, to 15 with 3 after the first antenna round,
and stood at 132 late in the second. The machine that held R33's build
folder was replaced before either revision's first ECO round ended, and
its databases were lost. R33 has no final layout and no sign-off verdict.

8. Open at the time of writing
==============================

- Neither revision has a sign-off verdict from R32 or R33;
  ``signoff/pending`` keeps R29's base and R27's deep figures.
- The ECO's antenna rounds each begin a detailed route of 21 rounds again
  (about 50 minutes on the base revision) and, in R33 as in R32, leave more
  router violations than they began with.
- R32's ECO routes stall at about 200 router violations in two clusters of
  each revision, which the first rip-up round does not clear (section 2).
  Band 2's cell density explains most of R33's deep faults but neither the
  deep box at x 2,080 to 2,240 um nor R32's base cluster (section 5).
- The deep revision's port registers, -0.294 to +0.656 ns about the mean,
  are not mended by the port balance, and two readings of the same
  database disagree by about 1.2 ns on where they stand (sections 3 and 6).
- The global route's jumpers are not followed by the detailed route on at
  least one net (section 1); no count of such nets was made.
