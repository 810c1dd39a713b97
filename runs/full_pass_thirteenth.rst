..
   -----------------------------------------------------------------------------
   full_pass_thirteenth.rst : run R31, ECO upsizing after the repair
   -----------------------------------------------------------------------------

============================================================
Run R31: both revisions again, ECO upsizing after the repair
============================================================

Run R31 builds both revisions from an empty build folder in one clone:
synthesis, floorplan, placement, the tree stage, the global route and the
detailed route at commit dd67339, the ECO stages at commit 29f8c06, whose
only flow change is in the ECO (``flow/eco.tcl``,
``flow/eco_repeaters.tcl``). The base revision ran on seven threads (cores
8 to 14; six for its tree stage), the deep revision on eight (cores 0 to 7).
Commit dd67339 holds the port balance's second delay cell and the refactor
of commit 6e885a4, which the deep revision's global route ran for the first
time here; R30's deep global route predates both.

1. Synthesis, tree and global route
===================================

The synthesized netlist is R29's and R30's (67,058 cells, 64,890 logic
cells with buffers and ties aside). The tree stage took 9 minutes in each
revision. The base revision's global route repeats R30's figures exactly.

.. list-table:: End of the global-route stage
   :header-rows: 1

   * - Figure
     - Base
     - Deep
   * - Overflow
     - 0
     - 0
   * - Leaf-group spread of clk_core, before and after the balance
     - 2.371 to 1.561 ns
     - 3.506 to 2.902 ns
   * - Port registers from the mean arrival, before and after
     - -1.293 to +0.158, then -0.211 to +0.158 ns (2 delay cells)
     - -2.106 to +0.658, then -0.294 to +0.656 ns (11 delay cells, 8
       registers left in place)
   * - Setup at ss after the port balance, after the antenna diodes, and at
       the end of the stage
     - +1.100, +0.296 and +1.042 ns
     - +0.314, -2.134 and +0.021 ns
   * - Hold at ff at the end of the stage
     - +0.150 ns
     - +0.095 ns
   * - Slew and capacitance violations at the end of the stage
     - 5 and 0
     - 43 and 0

The deep revision now meets setup at the end of the stage, where R30's
(global route of commit ac04c02) ended at -1.891 ns. The report after the
antenna diodes is read on the parasitics that the resizer refuses until
they are estimated again (``flow/post_grt.tcl``), and the repair that
follows recovers it in both revisions.

The deep revision's late port registers (+0.38 to +0.66 ns) are scan-chain
ends in the main view's gated tree (main_view/bank2 and bank3 word_data,
bank3 memory_write_address, cic_q). Read on the stage's database with the
global routes' parasitics at ss, every leaf of that tree within 300 um of
each of them stands 0.40 to 0.55 ns after the mean of clk_core, so moving a
register to a neighbouring leaf, as the port balance does, cannot bring it
within the window: the gated branch itself arrives late. The deep
revision's port-register skew is therefore expected to miss at sign-off.

The leaf split of the tree stage moves registers and not the tree
builder's dummy loads. On the base global route clkload7 (clkinv_8) hangs
525 um from clkbuf_leaf_41_clk_core_regs, whose two registers
(record_port/zoom_pacing/remaining[9] and [10]) read 0.181 ns of clock
slew at tt against sign-off's 0.150 ns, the only clock pins over 0.140 ns
of 7,792 there (OpenSTA with the typical Liberty and the global routes'
parasitics). The deep revision has one such load (clkload6, 314 um).

2. Detailed route
=================

.. list-table:: Detailed route, 21 rounds
   :header-rows: 1

   * - Figure
     - Base
     - Deep
   * - Router violations at the end
     - 1
     - 92
   * - Time, threads
     - 1 h 34 min, 7
     - 3 h 2 min, 8

The base route went 56,873 / 33,104 / 31,410 / 11,286 / 4,543 / ... / 58 /
38 / 10 / 1, as R30's on six threads did to the last figure. The deep
route went 63,768 / 40,464 / 37,564 / 17,113 / 8,020 / ... / 277 / 152 /
92 (R30: 117 after 3 h 36 min). The deep revision's route ended at 19:04
UTC and its ECO started only at 19:50, since its end was not watched.

3. ECO, base revision
=====================

Commit 29f8c06 changed the ECO in two ways. The driver upsizing of the
repeater step now runs after repair_design, at the round's own target
(0.75 ns in the first round, 0.66 ns in the second), so that it takes only
the nets that the repair leaves over it; R30's first round upsized 56
drivers ahead of the repair. And a dummy load more than 150 um from its
net's driver is taken out.

.. list-table:: First ECO round, base revision
   :header-rows: 1

   * - Figure
     - R30
     - R31
   * - Setup at ss and slew violations before the round (flow's extraction)
     - not read
     - +0.92 ns, 19
   * - Repeaters; drivers upsized
     - 21; 56 ahead of the repair
     - 21 (1 on a clock net); 1 after the repair (main_view/cic_i/_3854_,
       o21ai_0 to o21ai_1, its net at 0.907 ns after the repair)
   * - Dummy loads taken out
     -
     - 1 (clkload7)
   * - Nets over the antenna rule on the detailed route; diodes
     - 95; not read
     - 92; 396
   * - Cells touched, nets routed again (clock nets beside touched cells)
     - 475, 412
     - 419, 212 (72)
   * - Router violations, first ECO route
     - 854 after seven rounds, when stopped
     - 33 after 21 rounds (4,011 / 1,523 / 1,224 / 945 / ... / 79 / 36 /
       33)

With the upsizing after the repair, the first round's changes are mostly
antenna diodes: 396 of the 419 cells touched. The repair itself found 2
slew violations and resized 2 cells. After the first ECO route 15 nets
were over the antenna rule; the antenna round's diodes and route left 5 and
40 router violations (1,048 / 349 / 302 / ... / 47 / 40 / 40), and the next
antenna round's route began again from 913. Each antenna round is a
detailed route of its own, whose schedule starts again from its first
round, and each began at about 1,000 violations from a route of 33 or 40:
the first ECO route took about 70 minutes (17:40 to about 18:50 UTC) and
the second about 30.

Where the antenna faults come from, read on the base revision's
reports: the global route's repair found 858 violations and placed 4,569
diodes in five rounds (2,685 / 889 / 464 / 296 / 235), and ended with one
net over the rule; the detailed route then left 92 nets over it, 80 of
them on met3 side area with a median ratio of 731 against 400, almost twice
the rule, where the global-route repair leaves a margin of 30%. On these
nets the detailed routes differ from the global routes by more than a
margin covers; the layers that each used on them were not read. The
diodes and their routes are the main cost of the ECO routes, and this is
left open.

4. ECO, deep revision
=====================

.. list-table:: First ECO round, deep revision, against R30's
   :header-rows: 1

   * - Figure
     - R30
     - R31
   * - Setup at ss and slew violations before the round (flow's extraction)
     - not read
     - +0.05 ns (control/record_running), 50
   * - Repeaters; drivers upsized
     - 34; 83 ahead of the repair
     - 31; 2 after the repair (main_view/cic_i/_3854_ o21ai_0 to o21ai_1
       at 0.916 ns, main_view/cic_q/_3878_ o21ai_1 to o21ai_2 at 0.801 ns)
   * - Dummy loads taken out
     -
     - 1 (clkload6)
   * - Nets over the antenna rule on the detailed route; diodes
     - 112; not read
     - 85; 297
   * - Cells resized by the repair
     - not read
     - 7
   * - Cells touched, nets routed again (clock nets beside touched cells)
     - 451, 597
     - 342, 297 (115)

The deep ECO route had only begun when this record was written.

5. Open at the time of writing
==============================

- Neither revision of R31 has reached sign-off. The base revision was in
  the third antenna round of its first ECO round, after which come the
  reroutes of the nets that the router still names, the second ECO round,
  the final stage and sign-off; the deep revision was in its first ECO
  route. The rows of ``signoff/pending`` keep R29's base and R27's deep
  figures.
- The ECO's antenna rounds: each starts a detailed route whose schedule
  begins again at about 1,000 violations, and the detailed routes leave
  about 90 nets over the antenna rule after the global route's repair, most
  on met3 side area at almost twice the rule (section 3).
- The deep revision's port registers (-0.294 to +0.656 ns about the mean):
  the late ones sit in the main view's gated tree, which arrives late as a
  whole (section 1).
- The clock-pin slew at tt of the base revision's leaf 41 is expected to
  fall with the dummy load taken out, but no extraction after the ECO has
  been read.
