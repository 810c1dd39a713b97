..
   -----------------------------------------------------------------------------
   full_pass_seventh.rst : run R25 and the clock probes P20
   -----------------------------------------------------------------------------

=====================================================================
Run R25: both revisions from a clean checkout, and clock probes P20
=====================================================================

Run R25 builds both revisions from a fresh clone of commit 6ed488b, with an
empty build folder: ``make -f flow/flow.mk flow-route`` for each revision,
the base revision on eight threads (cores 0 to 7), the deep one on six
(cores 8 to 13), started at 10:41 UTC. Synthesis and the base revision's
global placement come from a first start of the same clone at 10:31, which
was stopped in placement to change the thread counts; the stamps of both
are content hashes, so the second start took them over. Its flow differs
from run R24's (``runs/full_pass_sixth.rst``) by the repair after the
antenna diodes on the global routes (probe P18) and the ECO's incremental
global route opened after the legalization.

1. Global route
===============

The floorplan, placement and tree are R24's. On the base revision the
global-route repair report (``5_1_grt_repair.rpt``) equals probe P18's line
for line: setup at ss +0.077 ns, hold at ff -0.016 ns on 3 endpoints, 168
slew violations and one capacitance violation after the last antenna round.

.. list-table:: Global route, R25, after the last repair
   :header-rows: 1

   * - Item
     - Base
     - Deep
   * - Setup at ss after the repair following the diodes
     - +0.078 ns
     - +0.149 ns
   * - Setup at ss and hold at ff after the last antenna round
     - +0.077 ns, -0.016 ns (3 endpoints)
     - +0.075 ns, +0.151 ns

2. Detailed route, ECO and final layout, base revision
======================================================

Detailed routing of the base revision ran its 21 rounds in 2 h 51 min on
eight threads (R24: 3 h 20 min on seven) and ended at 33 violations (R24:
16):

.. list-table:: Router violations after each round, base
   :header-rows: 1

   * - Run
     - Rounds 0 to 20
   * - R25
     - 55,432 / 36,785 / 33,694 / 13,115 / 6,195 / 4,114 / 2,780 / 2,234 /
       1,609 / 1,271 / 689 / 356 / 262 / 207 / 156 / 149 / 122 / 122 / 88 /
       62 / 33
   * - R24
     - 61,707 / 36,588 / 33,752 / 13,677 / 6,792 / 4,118 / 3,009 / 2,406 /
       1,906 / 1,393 / 577 / 355 / 283 / 213 / 162 / 140 / 117 / 122 / 65 /
       34 / 16

Before the route, the base checkout was brought from 6ed488b to da30e31,
whose flow differs only in the ECO's route (``flow/eco_route.tcl``, bounded
at 21 rounds instead of 13) and in the pending list's key for the outline
goal; the stamps of every stage up to the route stayed equal, so make took
them over and began at the ECO.

The ECO (``flow/eco.tcl``, 14:04 to 14:07) found 90 nets over the antenna
rule on the routed layout and placed 278 diodes; on the extracted routes it
found no setup miss, 314 slew and 5 capacitance violations (267 cells
resized, 10 buffers) and 17 hold endpoints (14 hold buffers): 569 cells
touched, 1,102 nets routed again, 121 of them clock nets beside touched
cells (R24's ECO: 632, 1,313 and 154). Its detailed route (14:07 to 15:11)
went 8,528 / 2,984 / 2,497 / 1,490 / 1,053 / 881 / 667 / 443 / 284 / 223 /
80 / 51 / 51 / 2 / 2 / 2 / 0 in 17 rounds; the antenna check then found 9
nets over the rule, placed 24 diodes and routed again, 403 / 230 / 172 /
134 / 50 / 38 / 38 / 0 in 8 rounds, after which no net broke the rule and
the router listed no violation. The ECO's report on its own extraction
(``5_4_eco_timing.rpt``) has every group met in both modes. The final
layout (``6_final.odb``, ``6_final.gds``) was written at 15:15.

.. figure:: zoomraster_base_r25_final.png

   Base revision, final layout of R25 (``make -f flow/flow.mk flow-picture
   STAGE=6_final``). The SRAMs are grey; blue shows the density of
   standard cells.

``make signoff-revision-base RECORD=1`` then ran ``signoff run`` on that
layout. It was stopped after 20 minutes, with the DRC deck, the mutants and
the record still running, once the routing check had found 24 open nets:

- routing and LVS: 24 signal nets open, all of them the nets of the ECO's
  24 new buffers (``net3750`` to ``net3773``), and no short or spacing
  fault; parasitics: the same 24 nets without parasitics at every corner.
- antenna: no net over the rule; slack: every setup, hold, recovery and
  removal item met at every corner in both modes.
- electrical: slew over the limit at 736 pins at ss, 37 at tt and 7 at ff.
  The worst are the inputs of the leaf buffers under
  ``clkbuf_2_0_0_clk_core_regs`` (2.788 ns at ss), which drives leaves from
  x = 14 to 1906 um and is one of the two pins over the capacitance limit
  (1,059 fF against 1,017 fF); of the 519 cell pins in the raw slew report
  at ss beyond the clock tree, nearly all lie between 0.75 and 0.84 ns.
- clocks: port-register skew 0.949 ns at ss and 0.588 ns at tt against
  0.5 ns (21 and 15 of 108 port registers), clock-pin slew at tt 203.85 ps
  on 16 pins against 150 ps.
- design, size, structure, equiv, rtl, bench, gatesim, coverage,
  crossings, placement, grid, macros, corners, power, ir, sdc, constrained
  and exceptions passed.

The ECO's database before its route (``5_4_eco_groute.odb``) shows the
cause: those 24 nets had neither wire nor guide, and every other net that
the ECO routed again kept a guide. The repair creates them before the
incremental global route opens, and that route does not route a net it
did not see created; ``grt::add_net_to_route`` inside the session did not
route them either. Made again inside the session (a new net, the pins
moved onto it, the old one removed and the name given back), all 24 got
guides. ``flow/eco.tcl`` does so from commit b2e00aa, and stops with
FLW-0978 on any net left without wire or guide after the incremental
route; on R25's first ECO database that check stops with 24 nets.

R25's base ECO was then run again from b2e00aa (its stamps changed, so the
ECO, the final step and sign-off are redone; the route is kept), and the
pending list was narrowed to what that run leaves open (commit 15e4400).
The slew margin of the ECO's repair stays at R25's for this run; a margin
of 20% is on the branch ``next-run`` (commit 69b338b).

The second base ECO (``make -f flow/flow.mk flow-final`` from b2e00aa,
15:37 to 16:47) repeated the repair (90 antenna nets, 278 diodes, 569
cells, 1,102 nets) and made its 24 new nets again inside the incremental
route (FLW-0977), after which no net lacked a guide. Its route went 8,802 /
3,280 / 2,602 / 1,568 / 1,221 / 953 / 637 / 518 / 375 / 372 / 164 / 91 /
83 / 65 / 65 / 65 / 3 / 3 / 0 in 19 rounds; the antenna check found 10
nets, placed 26 diodes and routed again, 595 / 207 / 145 / 72 / 72 / 1 /
1 / 0, and then found none.

``make signoff-revision-base RECORD=1`` (16:47 to 17:14 for the sign-off
run, on four jobs; the pending list of commit 15e4400) gave **SIGNOFF
FAIL** for the base revision: 24 checks passed; failed: slack; open:
clocks, electrical, rebuilt, goals.

.. list-table:: Sign-off of R25's final base layout
   :header-rows: 1

   * - Check
     - Result
   * - routing, drc, lvs, antenna, parasitics
     - pass: no router violation, no DRC marker, no LVS fault, no net over
       the antenna rule, every loaded net extracted
   * - slack
     - fail: setup at ss -0.617 ns, 7 endpoints (3.212 ns in all), from the
       input ``plane_tready`` to ``plane_readout/plane_tdata[20]``; tt
       +2.651 ns, ff +2.767 ns; shift at ss +17.466 ns; hold +0.501 /
       +0.150 / +0.074 ns at ss / tt / ff in both modes; recovery and
       removal met. The port's budget counts from the mean clock arrival
       (the reference register at 6.03 ns at ss), while the capturing
       register on the ungated tree is clocked at 5.06 ns; the path also
       crosses the ECO's slew buffer ``load_slew3754`` (0.66 ns), whose net
       the first ECO had left open
   * - clocks
     - open: port-register skew of clk_core 0.958 ns at ss and 0.594 ns at
       tt (21 and 15 of 108), 0.331 ns at ff; clock-pin slew at tt 203.91 ps
       on 16 of 7,836 pins
   * - electrical
     - open: slew over 0.75 ns at 750 pins at ss, 37 at tt, 7 at ff (worst
       2.791 ns at ss at ``clkbuf_leaf_0_clk_core_regs/A``); capacitance
       over at 2 pins at ss (``clkbuf_2_0_0_clk_core_regs/X`` 1,060 fF
       against 1,017 fF, an SRAM output 29.78 fF against 27.56 fF)
   * - goals
     - open: die area 5,357,278 um2 against 4,710,000 um2 (now matched by
       the pending row); the throughput goals met
   * - rebuilt
     - open: no committed hand-off views of the base revision yet
   * - the rest
     - pass: design, size (65,063 cells), structure, equiv, rtl, bench,
       gatesim, coverage (99.4% / 98.9%), mutants, crossings, placement,
       grid, macros, corners, power (195.91 mW), ir (0.89%), sdc,
       constrained, exceptions

With the setup miss listed in ``signoff/pending`` (commit ac08fbe), a
second ``signoff run`` on the same layout and clone (17:14 to 17:38, four
jobs, output folder of its own, without ``--record``) gave **SIGNOFF OPEN**:
25 checks passed, record among them; open: slack, clocks, electrical,
rebuilt, goals.

The project's own checks on that layout (``signoff-own-base``): final
utilization 37.36%; clk_core at ss with sign-off's parasitics 1.985 to
7.120 ns, skew 1.765 ns over registers and SRAM pins (pclk 1.068 to
1.222 ns, 0.042 ns); scan flush: 8 chains shift their full length (7,836
flops, 2,188 shift cycles). Wire length 3,379,148 um, 583,871 vias. ``make
handoff REVISION=base`` then wrote the base revision's views, and their
checks passed (LEF class, pins, outline, obstructions, notch pins; Liberty
of three corners read with every port); they are not committed, since the
release waits for the deep revision.

R25's deep revision ended its detailed route at 200 violations after
round 20 (4 h 47 min on six threads). Its ECO from b2e00aa found 88 nets
over the antenna rule, touched 736 cells, routed 1,528 nets again and made
183 new nets again inside the incremental route. Its detailed route was
stopped by the end of the session in round 13. The route was run again
from the same ECO database (``5_4_eco_groute.odb``, whose stamp held) on
eight threads, from 18:02 to 20:55 UTC:

.. list-table:: ECO route of the deep revision, R25
   :header-rows: 1

   * - Route
     - Violations after each round
   * - First route, rounds 0 to 20
     - 12,764 / 4,248 / 3,770 / 2,500 / 2,181 / 2,035 / 1,833 / 1,608 /
       1,415 / 1,259 / 1,001 / 672 / 631 / 537 / 402 / 270 / 249 / 249 /
       177 / 156 / 141
   * - After the first antenna round (19 nets, 50 diodes), rounds 0 to 10
     - 1,701 / 935 / 869 / 780 / 740 / 699 / 691 / 650 / 645 / 610 / 569

The first route left 141 violations (76 shorts and 65 spacing faults on
met1, nearly all between x = 1,000 and 1,200 um and y = 1,000 and
1,300 um, among the level tables and the zoom transform), and the antenna
round's route started again from 1,701 and was at 569 after 11 rounds.
The route was not converging to zero, so it was stopped, and its cores
went to run R26's deep revision (``runs/full_pass_eighth.rst``). R25 has
no final deep layout. The deep revision's last final layout stays R17's.

3. Probe P20: the clock tree on the global routes
=================================================

P20 runs the flow's tree step on R24's base placement (``3_place.odb``,
which R25 repeats), in a clone of its own on one thread, with the tree
builder's options varied, then the tree part of ``flow/post_cts.tcl`` (SRAM
clock pins, port buffers, upper-level registers, ungated branch and leaf
delay cells) without timing repair, and measures the tree with ``make
clock-tree`` at the slow corner, on placement estimates and, where noted,
after a global route of its own (30 congestion iterations, the flow's layer
settings).

On R24's routed base layout (probe P19) the tree's upper nets were the
slowest: ``clknet_2_0_0_clk_core_regs``, driven from (1785, 1286) um, feeds
leaf buffers from x = 14 um to x = 1906 um, and their inputs had 1.42 to
1.50 ns of slew at the typical corner. The tree builder places them there:
written out right after ``clock_tree_synthesis``, the four second-level
buffers of ``clk_core_regs`` stand at x = 1504 to 1840 um, and
``clkbuf_2_3_0_clk_core_regs`` at (1504, 192) um drives 17 leaf buffers at
x = 2541 to 2980 um, y = 975 to 1120 um.

.. list-table:: P20, clk_core at ss (registers and SRAM clock pins)
   :header-rows: 1

   * - Trial
     - Tree builder options beyond the flow's
     - Insertion
     - Skew (late)
   * - T0, placement estimate
     - none (the flow's tree)
     - 1.406 to 5.095 ns
     - 0.375 ns
   * - T1, placement estimate
     - ``-distance_between_buffers 300 -branching_point_buffers_distance 150``
     - 1.608 to 6.761 ns
     - 0.432 ns
   * - T2, placement estimate
     - ``-sink_clustering_max_diameter 100 -sink_clustering_size 20 -balance_levels``
     - 1.428 to 5.121 ns
     - 0.536 ns
   * - T3, placement estimate
     - T1 and T2 together
     - 1.607 to 6.739 ns
     - 0.339 ns
   * - T0, global route
     - none
     - 1.896 to 6.380 ns
     - 1.152 ns
   * - T7, global route
     - none; upper tree buffers more than 200 um outside their loads' box
       moved to their loads' centre (11 buffers)
     - 2.011 to 7.351 ns
     - 1.731 ns
   * - T0 balanced, global route
     - none; leaf groups balanced again on the global routes
       (``flow/clock_balance.tcl``)
     - 1.896 to 6.412 ns
     - 0.401 ns

``-no_obstruction_aware`` (T5) left the second-level buffers of
``clk_core_regs`` as far from their leaves. On placement estimates the tree
stays near the 0.40 ns of skew, but on the global routes the leaf groups
spread to 1.15 ns; moving the misplaced buffers made it worse. The balance
on the global routes, a delay cell ahead of each group that is more than
0.08 ns ahead of the latest, stepped by the remaining gap and settled once
it overshoots, converged in five passes (67 cells on 68 groups; the
groups' latest registers 5.700 to 6.364 ns after the first pass, 6.072 to
6.406 ns after the fifth) and took the skew to 0.401 ns at a latest sink
of 6.412 ns. It stands on the branch ``next-run`` (commit c3220cb,
``flow/clock_balance.tcl`` sourced by ``flow/post_grt.tcl`` before the
repair), outside the main line until R25 is signed off, since it changes
the global route that R25's detailed routes start from.

In the flow's own global-route stage (R25's tree, ``4_cts.odb``, one
thread, clone of the branch), the resizer stopped in the balance's second
pass with EST-0104 (inconsistent parasitics state), which a session that
had only read the database had not met, and estimating the parasitics from
placement and again from the global routes did not help; so the cells are
inserted in the first pass only, and later passes change their masters in
the database (commit 1214093). The stage then ran to its end:

.. list-table:: P20 in the global-route stage, base, against R25
   :header-rows: 1

   * - Item
     - R25
     - With the balance
   * - Leaf groups' latest registers, spread on the global routes
     - 1.222 ns
     - 0.529 ns after five passes (64 cells)
   * - Before repair: hold at ss / ff, hold endpoints below zero
     - -0.423 / -0.411 ns, 191
     - +0.145 / -0.180 ns, 51 (after the balance)
   * - After the stage: setup at ss, hold at ff
     - +0.077 ns, -0.016 ns (3 endpoints)
     - +0.155 ns, +0.149 ns
   * - After the stage: slew and capacitance violations
     - 168, 1
     - 141, 1
   * - clk_core at ss on the stage's global routes (make clock-tree)
     - 1.937 to 6.602 ns, skew 1.385 ns
     - 1.937 to 6.764 ns, skew 0.720 ns

The tree builder's option trials were not routed, and none of them was
taken. The insertion delay stays far above the project's 2.5 ns, and the
skew above its 0.40 ns.

4. Probe P21: padding of the sine and twiddle tables
====================================================

R24's router left all 16 of its last base-revision faults among the cells
of the zoom view's sine table (``zoom_view/mixer_select.mixer/quarter_table``)
and twiddle table (``zoom_view/transform/twiddle``), in x = 1745 to 1875 um,
y = 1044 to 1111 um, and most of the deep revision's 152 among the mixers'
and transforms' cells. In that window the routed base layout holds 840
cells at 47.8% utilization, 563 of them the sine table's and 177 the
twiddle table's small gates; the window around it (x = 1700 to 1920 um,
y = 1000 to 1150 um) is at 53.2%. So the cells of both tables of both
views get one site of padding on each side at every legalization
(``flow/pre_legalize.tcl``, branch ``next-run``, commit 4fce4b4).

P21 runs the flow's detailed placement step on R25's base placement
(``3_4_place_resized.odb``) with that padding, on one thread. It reports
0 padding violations; total displacement 182,224 um against 179,540 um
without the padding (R25), the same 212.2 um at most; no cell of the sine
table has a left neighbour abutting it, against 400 of its 840 cells in
R25. The window above is at 45.7% (813 cells). The padding has not been
routed: it is for the next full pass, with the clock balance of P20.
