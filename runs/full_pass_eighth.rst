..
   -----------------------------------------------------------------------------
   full_pass_eighth.rst : run R26 and probes P22 to P24
   -----------------------------------------------------------------------------

======================================================================
Run R26: balance, table padding and a two-round ECO; probes P22 to P24
======================================================================

Run R26 builds both revisions from a fresh clone with an empty build
folder. Its flow differs from run R25's (``runs/full_pass_seventh.rst``)
in four ways:

- the leaf groups of each clock are balanced again on the global routes
  (``flow/clock_balance.tcl``, probe P20),
- legalization pads each cell of the sine and twiddle tables by one site
  on each side (probe P21),
- the ECO repairs slew and capacitance with a margin of 20%,
- the ECO runs in two rounds, and reads the SDC after the extracted
  parasitics (probe P22, section 4).

The clone was made from commit 267bb20 at 18:03 UTC, which holds the first
three. Synthesis took 53 s, and the base revision ran on seven threads
(cores 0 to 6). The base checkout was brought to ae9c071, which adds the
fourth, at 18:24 during the global route; that commit changes only the
ECO's scripts and rules, so the stamps of every earlier stage held. The
deep revision started at 20:55 on cores 7 to 13, after R25's deep ECO was
stopped.

1. Global route, base revision
==============================

The global-route stage's report (``5_1_grt_repair.rpt``) is given in the
following table.

.. list-table:: Global route, R26 base, after each step
   :header-rows: 1

   * - Step
     - Setup at ss
     - Hold at ss / ff
     - Slew / capacitance violations
   * - Before repair
     - -2.285 ns
     - -1.069 / -0.766 ns (351 endpoints)
     - 4,726 / 21
   * - After the clock balance
     - -2.386 ns
     - -0.638 / -0.538 ns (331 endpoints)
     - 4,736 / 21
   * - After the slew and timing repair
     - -0.035 ns (1 endpoint)
     - +0.592 / +0.148 ns
     - 181 / 0
   * - After the antenna repair
     - -0.576 ns (10 endpoints)
     - +0.207 / -0.025 ns (5 endpoints)
     - 879 / 7
   * - After the repair following the diodes
     - +0.083 ns
     - +0.424 / +0.150 ns
     - 98 / 2
   * - After the last antenna round
     - +0.083 ns
     - +0.424 / +0.150 ns
     - 122 / 2

The global route had no overflow. The balance was much weaker than in probe
P20. The tree step on R26's own placement left clk_core's leaf groups
spread by 2.301 ns on the global routes (R25's tree: 1.222 ns), and the
balance's 67 delay cells on 68 groups took that to 1.443 ns (P20 on R25's
tree: 0.529 ns). The latest group stood at 7.767 ns, and the passes after
the first changed only two or three cells each. The same tree step, run
again in probe P23 on R25's placement with the table padding, gave a skew
of 2.014 ns at ss at the end of the global-route stage, so R25's tree was
the lucky one. The cause is the tree builder's placement of the upper
buffers (section 5).

The deep revision's first global route, before the stage's repair, ended
with overflow after its 50 congestion iterations, and the flow stopped there
(GRT-0116):

.. code-block:: text

   Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   met1       240124   124474     51.84%       0 /  0 /  0
   met2       273503   134341     49.12%       0 /  1 /  1
   met3       330691   165428     50.02%       2 /  0 / 44
   met4       219994    53328     24.24%       1 /  1 / 10
   Total     1064312   477571     44.87%       3 /  2 / 55

The congestion markers fell from 931 after iteration 5 to 5 after
iteration 25 and one after iteration 50, at (773, 959) um in the west leg,
beside the main view's sine and twiddle tables (x = 400 to 600 um,
y = 900 to 1,000 um); the early markers lay in the spine at x = 1,100 to
1,300 um and along the notch's west edge. R25's deep revision, placed
without the table padding, routed globally without overflow. The padding
did not change the placement's density much: over 100 um bins, R26's
legalized deep placement holds within 124 um2 (1.9%) of R25's cell area in
every bin, and the bin of the last marker (700 to 800 um, 900 to 1,000 um)
within 65 um2. The deep revision's global route is at the edge of its
capacity in the spine and at the notch, where a small change in placement
or tree tips it; the deep revision's own regions were not sized again for
it.

2. Detailed route, base revision
================================

Detailed routing ran its 21 rounds in 2 h 01 min on seven threads (R25:
2 h 51 min on eight) and ended at 4 violations (R25: 33):

.. list-table:: Router violations after each round, base
   :header-rows: 1

   * - Run
     - Rounds 0 to 20
   * - R26
     - 60,823 / 35,557 / 33,647 / 13,382 / 6,248 / 3,689 / 2,386 / 1,834 /
       1,262 / 932 / 439 / 199 / 175 / 137 / 90 / 58 / 19 / 19 / 7 / 5 / 4
   * - R25
     - 55,432 / 36,785 / 33,694 / 13,115 / 6,195 / 4,114 / 2,780 / 2,234 /
       1,609 / 1,271 / 689 / 356 / 262 / 207 / 156 / 149 / 122 / 122 / 88 /
       62 / 33

From round 10 on, R26 has fewer than half of R25's violations in every
round. The table padding (probe P21) is the only change that reaches the
router here, besides the different tree and repair.

3. ECO, base revision
=====================

Round 1 of the ECO found 96 nets over the antenna rule on the routed
layout, and on the extracted routes 2,052 slew and 20 capacitance
violations with the margin of 20% (1,863 cells resized, 161 buffers), 3
setup endpoints (repaired to +0.016 ns at ``record_port/rec_tready``) and
2 hold endpoints (2 buffers). It touched 2,310 cells, routed 6,450 nets
again (371 clock nets beside touched cells) and made 164 new nets again
inside the incremental route. Its antenna repair on the routed layout
placed 274 diodes.

Round 1's detailed route, started at 21:00 UTC, went 37,235 / 13,811 /
12,121 / 6,911 / 4,688 / 3,501 / 2,773 / 2,000 / 1,548 / 1,091 / 616 /
502 / 313 / 265 / 238 / 218 / 183 / 203 / 146 / 118 / 69 in its 21
rounds; the antenna check then found 27 nets over the rule and placed 61
diodes, and the route after it stood at 1,267 / 353 / 285 / 227 / 206 /
172 / 162 / 161 / 159 / 141 / 114 / 114 / 114 / 114 / 113 / 107 / 107
after 17 rounds at 23:05 UTC. Two more antenna rounds followed, and round
1 ended with 162 router violations. Its closing report on its own
extraction had setup at ss -0.21 ns at ``record_port/rec_tready`` (an input
port's path) and 158 slew and one capacitance violations at the limits.
Round 2 then found no antenna net, 215 slew violations with the margin, 2
setup and 2 hold endpoints, touched 171 cells and routed 611 nets again,
and its route stood at 5,421 / 1,734 / 1,334 / 691 / 529 / 479 / 446
after 7 rounds at 23:41 UTC, when this record was written. The final step
and the sign-off run follow in the same clone. The slew margin of 20% made round 1 about four times R25's first
ECO (2,310 cells and 6,450 nets against 569 and 1,102), and its route
did not reach zero in 21 rounds where R25's did in 17.

Round 2's route and its antenna round ended at 127 router violations, and
the flow's closing report on its extraction read setup at ss -0.47 ns on
rec_tready's port path. The final step ended at 00:43 UTC. The sign-off run
(``make signoff-revision-base``, four jobs on cores 0 to 6) was stopped by
the end of the session during its first items, and ran again from 00:56 to
01:34 UTC on 28 December:

.. code-block:: text

   SIGNOFF FAIL zoomraster-base (not signed off): 21 passed; failed: routing,
   drc, lvs; open: slack, clocks, electrical, rebuilt, goals

.. list-table:: Sign-off of R26's base layout against R25's
   :header-rows: 1

   * - Item
     - R25
     - R26
   * - Setup at ss (worst path)
     - -0.617 ns (plane_tready to plane_tdata[20])
     - -0.289 ns (rec_tvalid to rec_tready, 1 endpoint)
   * - Hold at ff
     - +0.074 ns
     - +0.071 ns
   * - Routing, DRC, LVS
     - clean
     - 59 rule faults and 2 shorts in the router's check, 17 DRC faults,
       376 wire contacts with SRAM inner met1 and 1 short in LVS
   * - Antennas
     - clean
     - clean
   * - Slew / capacitance pins over at ss
     - 750 / 2
     - 179 / 2 (worst at clkbuf_leaf_0 of the ungated tree, 2.106 ns)
   * - clk_core insertion at ss, skew
     - 1.985 to 7.120 ns, 1.765 ns
     - 2.432 to 8.384 ns, 1.588 ns
   * - Port-register skew at ss
     - 0.958 ns
     - 0.808 ns (19 of 108 port registers)
   * - Cell area, final utilization
     - 654,329 um2, 37.36%
     - 666,249 um2, 38.05%

Every routing, DRC and LVS fault lies on one net,
``main_view/bank3/net3145``, the output of the repair buffer ``wire3146``,
which runs up the east edge of ``main_view/hist_memory0`` (x = 522.8 to
525.9 um, y = 551 to 964 um) on met1 to met3 and touches the macro's inner
met1 and the supply rings there. It is one of the nets that the two ECO
rounds routed again. The slew margin of round 1 cut the slew misses from
750 to 179, and those left are on the tree builder's upper clock nets. R26's
base layout is not clean, and R25's stays the base revision's last sign-off.

4. Probe P22: a second ECO round on R25's base layout
=====================================================

R25's base ECO found no setup miss on its own view before and after its
repair, and its closing report on its own extraction read -0.48 ns at ss
on ``plane_readout/plane_tdata[20]`` (sign-off: -0.617 ns). Two causes were
found:

- The repair times the nets that it creates by wire-load estimates
  (EST-0027), so its own slew buffer on plane_tready's net
  (``load_slew3754``, 0.66 ns at sign-off) was timed without its wire.
- ``at_mean_arrival`` chooses the port budgets' reference register when the
  SDC is read, and ``flow/eco.tcl`` read the SDC ahead of the SPEF, so the
  register was chosen on arrivals without wires.

P22 runs the ECO's new second round on R25's final ECO database
(``5_4_eco.odb`` and its SPEF), in a clone of its own on four threads
(cores 2 to 5), with the branch's ``flow/pre_legalize.tcl`` taken back to
main's, since R25's placement has no table padding and the check after
legalization stopped on the unpadded table cells (DPL-0033).

.. list-table:: P22, setup at ss on the flow's view of R25's base ECO layout
   :header-rows: 1

   * - SDC read
     - Worst clk_core setup at ss
   * - Ahead of the SPEF (R25's ECO)
     - -0.10 ns, plane_tdata[20]
   * - After the SPEF
     - -0.48 ns, plane_tdata[20]

With the SDC read after the SPEF, the round's repair found 1,787 slew and 17
capacitance violations with the margin of 20% (1,587 cells resized, 153
buffers), then 5 setup endpoints at -0.339 ns, which it took to -0.026 ns
at ``record_port/rec_tready`` by resizing 5 cells, and 4 hold endpoints. It
touched 1,747 cells and routed 5,759 nets again. Its detailed route, on
cores shared with two other runs, went 33,034 / 12,142 / 10,537 / 5,381 /
3,397 / 2,701 / 2,268 / 2,002 / 1,716 / 1,358 / 717 / 479 / 378 / 334 / 263
in 2 h 30 min and was stopped in round 15 to free the cores for R26's ECO,
so P22 measured no routed timing. The SDC's order was fixed in ae9c071.

5. Probe P23: the clock tree's upper levels rebuilt
===================================================

P23 rebuilds the upper levels of clk_core's ungated register tree after the
tree step (``flow/clock_upper.tcl``, not in the flow yet): from the clk_core
port through buffers only, the leaves are the buffers that drive register
clock pins, and new clkbuf_16 buffers are placed at the centres of groups
cut by recursive bisection of the leaves' box, split across the macros
first, with a span limit that doubles each level up to 1,000 um. On R25's
placement with the table padding, it replaced the 6 old upper buffers by 21
on 5 levels over 49 leaves. It ran on one thread in a clone of its own, and
was measured with ``make clock-tree`` at the end of the flow's global-route
stage, with the balance of section 1:

.. list-table:: P23, end of the global-route stage, base
   :header-rows: 1

   * - Item
     - Tree builder alone
     - Upper levels rebuilt
   * - clk_core skew at ss / ff
     - 2.014 / 1.046 ns
     - 0.928 / 0.502 ns
   * - Latest sink at ss
     - 7.034 ns
     - 7.203 ns
   * - Spread of the ungated registers at ss
     - 1.425 ns
     - 0.341 ns
   * - Setup at ss / hold at ff
     - -0.012 / +0.141 ns
     - +0.383 / +0.122 ns
   * - Slew violations, all / on clock nets
     - 136 / 66
     - 98 / 30
   * - Worst upper net of the ungated tree
     - 0.952 pF, 2.46 ns of slew at its loads
     - 0.431 pF, 0.68 ns
   * - Global-route overflow
     - 0
     - 0

With the ungated tree rebuilt, the skew was set by the gated tree of the
main view: its latest sinks hung on ``clknet_5_19_0_main_clock``, whose
driver the tree builder had placed at (1564, 544) um, under the zoom view's
first histogram SRAM, while its five leaves stand in the spine at x = 1,071
to 1,229 um (0.690 pF, 1.02 ns of slew). The deeper ungated branch also
made the tree step's balance of ungated against gated branches remove two
delay buffers, which left the port net with 0.723 pF and 1.08 to 1.14 ns of
slew.

A second version rebuilds the two gated trees from each gate's output in
the same way, limits every group to 500 um, adds repeaters on any tree net
that reaches a load more than 500 um from its driver (32 repeaters, the port
net's among them), and removes in the ungated-against-gated balance only a
delay buffer whose removal leaves no net over 500 um. It ran from the same
placement, from a database written right after ``clock_tree_synthesis``, so
that the padded re-legalization of the branch did not change it.

.. list-table:: P23, both versions, end of the global-route stage, base
   :header-rows: 1

   * - Item
     - Tree builder alone
     - Ungated tree rebuilt
     - All three trees rebuilt
   * - clk_core skew at ss / ff
     - 2.014 / 1.046 ns
     - 0.928 / 0.502 ns
     - 0.669 / 0.308 ns
   * - Insertion at ss, earliest / latest
     - 1.608 / 7.034 ns
     - 2.091 / 7.203 ns
     - 2.201 / 7.349 ns
   * - Spread at ss: ungated / main view / zoom view
     - 1.425 / 0.962 / 0.739 ns
     - 0.341 / 0.576 / 0.500 ns
     - 0.433 / 0.645 / 0.341 ns
   * - Setup at ss / hold at ff
     - -0.012 / +0.141 ns
     - +0.383 / +0.122 ns
     - +0.049 / +0.151 ns
   * - Slew violations, all / on clock nets
     - 136 / 66
     - 98 / 30
     - 119 / 0

The second version clears every clock net of slew violations (the worst
clock net above the leaves, the main view's new root net, at 0.442 ns of
slew on the global routes) and takes the skew to 0.669 ns, but the gated
trees take about 1 ns longer from the gate to the registers than the tree
builder's: after the tree step the leaf groups' latest registers lie at
5.483 to 6.907 ns, against 4.701 to 5.135 ns with the ungated tree alone.
The groups above 500 um join one root, and the repeater chains give the
branches unequal numbers of stages, which the balance then has to make up
(142 delay cells). A tree built from the top with equal stage counts in
every branch is the next step. Both versions stand on the branch
``next-run`` (commits 00674c6 and c2de619), outside the flow, since
neither has been through detailed routing, the deep revision or sign-off.
Each case ran once.

6. Probe P24: the deep revision with the ungated tree rebuilt
=============================================================

P24 runs the tree step and the global-route stage of the deep revision from
R26's deep placement, with the first version of P23 (ungated tree rebuilt),
in a clone of its own on seven threads (cores 7 to 13). Its first global
route ended without overflow, where R26's own, with the tree builder's tree,
had 55 units.

.. list-table:: P24, deep revision, end of the global-route stage
   :header-rows: 1

   * - Item
     - Figure
   * - Leaf groups' latest registers, spread before / after the balance
     - 2.787 / 1.929 ns (74 delay cells on 75 groups)
   * - Setup at ss / hold at ff after the last antenna round
     - -0.137 ns (1 endpoint) / +0.108 ns
   * - Slew / capacitance violations
     - 146 / 2
   * - clk_core insertion at ss, skew (make clock-tree)
     - 2.328 to 8.307 ns, 1.718 ns
   * - Spread behind the main view's gate / the zoom view's gate
     - 6.165 to 8.307 ns / 6.191 to 7.331 ns

On the deep revision too, the gated tree of the main view sets the skew,
and its latest registers at 8.307 ns are 1.1 ns later than the ungated
tree's.

The second version of P23 (all three trees rebuilt), run the same way on
the same placement (P24b), stopped at the first global route with 112 units
of overflow (met3 69, met4 41, met1 1, met2 1), after the tree step had
placed 135 delay cells on 136 leaf groups (latest registers 4.675 to
6.620 ns) and 32 repeaters. With R26's tree (55 units), P24's (none) and
P24b's (112), the deep revision's first global route lies at the edge of
its capacity, and the tree's cells decide it. The deep revision needs
routing room of its own in the spine and along the notch before its tree
can be judged.
