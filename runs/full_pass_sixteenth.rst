..
   -----------------------------------------------------------------------------
   full_pass_sixteenth.rst : run R35, the base revision on fifteen threads
   -----------------------------------------------------------------------------

=====================================================================
Run R35: the base revision rebuilt, ECO antenna rounds without margin
=====================================================================

Run R34's databases were lost with the machine that held them, as R33's
were. Run R35 builds the present RTL again from an empty build folder, in
one clone of commit a4deb95, whose flow up to the detailed route is R33's
and R34's (commit 2238a8b, with comment changes only since).

The deep revision's detailed route took 5 h 15 min on eight threads in
R34, so a deep layout begun in this run could not reach its ECO within the
run's time. The deep revision was therefore stopped in its floorplan, and
the base revision got the whole machine from its detailed route on:

- synthesis from 06:23 UTC, 31 December; the netlist
  ``1_2_yosys.v`` has the SHA-256 digest
  ``838db50714e911537a9ca58ebfdfebc47a26c780f95fa2b7fe807ab974f42f7d``,
  which a later run of the same commit must repeat for both revisions to
  stand on one netlist;
- the base revision's placement, tree and global route on seven threads
  (cores 0 to 6), as R33 and R34;
- its detailed route, ECO and final stages on fifteen threads (cores 0 to
  14), from 07:35 UTC;
- before the ECO began, the clone was brought to commit e3f968b, whose only
  change is the ECO's antenna rounds (section 3); the stages before the ECO
  do not read that file, and their stamps held.

1. Up to the detailed route
===========================

The base revision repeated R34's figures at every stage read: at the end of
the global-route stage setup at ss +1.056 ns and hold at ff +0.150 ns, 5
slew violations, no capacitance violation. On this machine the stages took
less time than in R34: tree 9 min 1 s (R34: 12 min 30 s), global route
41 min 37 s (R34: 50 min).

.. list-table:: Detailed route, 21 rounds, fifteen threads
   :header-rows: 1

   * - Figure
     - Base
   * - Violations after each round
     - 57,036 / 33,762 / 31,402 / 11,134 / 4,612 / 2,600 / 1,675 / 1,307 /
       1,030 / 577 / 320 / 183 / 76 / 56 / 49 / 48 / 48 / 48 / 12 / 10 / 10
   * - Time
     - 1 h 45 min (R34 on seven threads: 2 h 55 min)
   * - Pin access, round 0, round 9
     - 3 min 48 s (54 min 32 s of processor time); 10 min 57 s;
       7 min 55 s (16 min 5 s of processor time)

The rounds are the same as R34's on seven threads, round by round, so this
router's result does not depend on the thread count here. From round 9 on,
few threads have work: round 9 used two processors' time on average.

2. Probe P36: what the antenna repair takes off a routed layout
===============================================================

Probe P35 found that the ECO's antenna repair
(``repair_antennas -ratio_margin 30``) on R34's base detailed route took
the wires off 154 nets for the 69 over the rule. Probe P36 ran the
platform's small example block (gcd, sky130hd, the flow's own scripts, four
threads) to its detailed route, which was clean and had no net over the
antenna rule, and loaded ``5_2_route.odb`` in separate sessions:

.. list-table:: Detailed route again on the clean example block
   :header-rows: 1

   * - Change before the route
     - Nets without wires
     - Violations after round 0
     - Rounds to none
   * - None
     - 0
     - 7 (2 of 504 nets' wires changed)
     - 4
   * - Wires taken off every 14th signal net
     - 35
     - 32
     - 4
   * - ``repair_antennas -ratio_margin 90``
     - 36 (45 diodes)
     - 185
     - 4 (59 and 50 after rounds 1 and 2)
   * - ``repair_antennas -ratio_margin 90 -diode_only``
     - 36 (45 diodes)
     - 185
     - 4, the same figures round by round

The checker found no net over the rule, and the repair with a margin found
36 "violations", gave them diodes and took their wires off. So the margin
chooses the nets as well as their diodes, and that explains P35's 154 nets
for 69. After a detailed route ``-diode_only`` changes nothing. A detailed
route called again on an unchanged layout changes two nets, so its first
round does not route the block anew; the diodes cost more router
violations than the wires taken off alone. With ``-no_pin_access`` the
router stopped on the diodes' pins (DRT-0218, guide not connected), so the
pin access, 3 min 48 s on the base revision at fifteen threads, is paid by
every detailed route of the ECO.

3. ECO antenna rounds without margin (commit e3f968b)
=====================================================

The ECO's first check keeps the margin of 30%: its nets are routed again in
the ECO route with the rest. Each later antenna round
(``flow/eco_route.tcl``) now repairs with no margin, so that only the nets
over the rule get diodes and lose their wires; a net that its new route
takes over the rule again is repaired in the next round. R33's antenna
rounds, with the margin, began their routes again at 1,747 and 1,104
violations for 6 and 3 nets over the rule
(``runs/full_pass_fourteenth.rst``, section 4).

4. Base revision, first ECO round
=================================

The ECO's check on the detailed route repeated R34's: the stale wires of 18
nets taken off, 69 nets over the antenna rule, 266 cells touched, 101 clock
nets beside them and 293 nets routed again, 31 nets of the repair made
again inside the incremental route. The ECO route's first rounds went
4,662 / 1,511 / 1,330 / 1,077 / 993 / 898, as R34's, at 1 to 6 minutes a
round on fifteen threads.
The ECO route ended as R34's, at 5 violations after round 20, in
1 h 49 min on fifteen threads (3 h 27 min of processor time: about two
threads busy on average). Its antenna check found 6 nets over the rule, as
R33's did.

.. list-table:: First antenna round of the first ECO round
   :header-rows: 1

   * - Figure
     - R35, no margin
     - R33, margin of 30%
   * - Nets over the rule; the repair's own count
     - 6; 6 violations (GRT-0012)
     - 6; not read
   * - Diodes placed
     - 7
     - not read
   * - Violations after rounds 0 to 7
     - 695 / 346 / 346 / 330 / 309 / 304 / 289 / 270
     - 1,747 / 1,147 / 925 / 824 / 716 / 679 / 613 / 580
   * - Time of rounds 3 to 7
     - 2 to 4 minutes each
     - about 50 minutes for the whole route (R33's machine)

Without the margin the repair touched only the 6 nets over the rule, and
the route began again at 695 violations instead of 1,747. That is still
far more than 6 nets and 7 diodes explain by the example block's figures
(section 2): a detailed route called again on an unchanged example block
changed 2 of its 504 nets and stood at 7 violations after its first round,
and the base revision has about 200 times as many nets. Why a detailed
route of the whole base revision begins again at hundreds of violations
for a few changed nets was not read; the markers and nets of the 695 were
not listed.

5. Open at the time of writing
==============================

- R35's base revision is in the first antenna round of its first ECO round
  (270 violations after round 7, 11:42 UTC); the second ECO round, the
  final stage and sign-off are still to run. It has no final layout and no
  verdict.
- No deep layout of the present RTL has been built in R35.
- Each detailed route of the ECO pays the full pin access (3 min 48 s at
  fifteen threads) and, from round 9 or so, runs on about two threads.
