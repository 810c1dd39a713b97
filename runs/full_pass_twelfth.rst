..
   -----------------------------------------------------------------------------
   full_pass_twelfth.rst : run R30, leaf split and ECO repeaters; probe P32
   -----------------------------------------------------------------------------

==============================================================
Run R30: clock leaves split, ECO repeaters on detoured nets
==============================================================

Run R30 is the first full pass with the clock-leaf split of
``flow/post_cts.tcl`` (probe P31, ``runs/full_pass_eleventh.rst``). Both
revisions ran in one clone from an empty build folder: synthesis, floorplan,
placement and the tree stage at commit ac04c02, the deep revision on eight
threads (cores 0 to 7) and the base revision on six (cores 8 to 13).
Neither revision's ECO had finished when this record was written, so it
gives no sign-off verdict; section 5 says what stands open.

Two flow changes went into the run after its tree stage, from commit
f7bf785:

- the ECO's repeater step (``flow/eco_repeaters.tcl``, probe P32 below),
  which both revisions' ECO stages read;
- the port balance's second delay cell ahead of one at the ladder's last
  step (``flow/port_balance.tcl``). The base revision's global route was
  run again with it. A second ``flow-final`` that started while that run
  was still writing its database repeated the stage once more, and the
  database of the repetition (setup, port-register and overflow figures as
  below) is the one routed in detail. The deep revision's global route is
  ac04c02's.

1. Synthesis and clock tree
===========================

The synthesized netlist is the same file as R29's (67,058 cells, 64,890
logic cells with buffers and ties aside). The tree stage split the clock
leaves whose sinks reach or span more than 150 um:

.. list-table:: Leaf split in the tree stage
   :header-rows: 1

   * - Figure
     - Base
     - Deep
   * - Leaves split
     - 32 of 775
     - 28 of 801
   * - Leaf buffers added
     - 35
     - 29
   * - Farthest sink from its leaf buffer, before and after
     - 1,036 to 139 um
     - 616 to 173 um

2. Global route
===============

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
     - -2.106 to +0.658, then -1.284 to +0.656 ns (9 delay cells, 8 left
       in place)
   * - Setup at ss at the end of the stage
     - +1.042 ns
     - -1.891 ns (30 endpoints, TNS -19.572 ns)
   * - Slew and capacitance violations at the end of the stage
     - 5 and 0
     - 100 and 1

The base revision's early port register (plane_readout/bank_clear_main)
took one delay cell of 0.85 ns, the ladder's last step, and stood at
-0.454 ns; the second cell ahead of it brought it to -0.211 ns.

The deep revision met setup at ss (+0.314 ns) until the antenna repair,
whose diodes took it to -2.342 ns; the repair that follows them recovered
it to -1.891 ns. Its port registers and leaf groups spread wider than in
R29 (-0.298 to +0.820 ns, 1.858 ns); the leaf split gave the deep tree
other depths, and the balance on the global routes did not close the gap.
The deep revision went on to detailed routing with only its port-register
figures read; its end-of-stage setup was read after detailed routing had
begun. Its setup miss is left to the ECO's timing repair, and its
port-register skew, which the ECO does not touch, is expected to fail at
sign-off.

3. Detailed route and ECO
=========================

The deep revision's detailed route ended at 117 violations after 21 rounds
(63,827 / 39,049 / 37,404 / 16,579 / 8,587 / ... / 324 / 291 / 226 / 387 /
234 / 150 / 117), 3 h 36 min on eight threads (R29: 24 after 21 rounds in
2 h 23 min on seven). The base revision's detailed route ended at 1
violation after 21 rounds (56,873 / 33,104 / 31,410 / 11,286 / 4,543 / ...
/ 58 / 38 / 10 / 1), 1 h 30 min on six threads (R29: 4 in 1 h 41 min).

.. list-table:: First ECO round, with the repeater step
   :header-rows: 1

   * - Figure
     - Base
     - Deep
   * - Nets over 0.66 ns with routes of 300 um or more: repeaters
     - 21 (1 on a clock net)
     - 34 (2 on clock nets)
   * - Shorter nets over 0.66 ns: drivers upsized
     - 56
     - 83
   * - Nets over the antenna rule on the detailed route
     - 95
     - 112
   * - Cells touched, nets routed again
     - 475, 412
     - 451, 597
   * - Router violations of the ECO route at the time of writing
     - 854 after seven rounds (5,245 / 2,037 / 1,762 / 1,395 / 1,128 / 950
       / 854)
     - 595 after twelve rounds (8,788 / 3,549 / ... / 1,268 / 1,128 / 773
       / 595)

The longest detour that the step met is on the deep revision:
zoom_view/transform/_07029_, routed 4,876 um, with 4,619 um from its driver
to its farthest load. Both ECO routes fall slowly from thousands of
violations, as R25's and R29's deep ECO routes did; R29's base ECO route,
which routed 127 nets again, ended clean.

4. Probe P32: repeaters on the routed nets that detour round the macros
=======================================================================

R29's base sign-off failed slew at 61 pins at ss. Read on its final
database with sign-off's extraction, the misses lie on nets whose routes
run round an SRAM row: main_view/bank1/net889 joins a clkbuf_16 wire buffer
in the channel below the second macro row to one nand2_1 at the spine's
south edge, 440 um apart, but its route is 2,216 um long and carries
0.444 pF, and it reads 1.31 ns at sign-off and 1.05 ns in the flow's own
extraction. zoom_view/transform/_03413_ (1,155 um routed against a
half-perimeter of 288 um), main_view/bank1/net3632 (1,767 um against 708)
and the clock nets clknet_upper_2_10_main_clock (2,128 um against 620) and
clknet_leaf_41_clk_core_regs (2,154 um against 1,561) are of the same kind.
The ECO's repair_design sees these violations through the SPEF but
rebuffers each net on a Steiner estimate that runs straight over the
macros, so it left them as they were. Two more misses came from weak
drivers of short nets: a delay cell of the clock balance
(clock_ungated_delay2444, clkdlybuf4s50_1, 250 um) and an o21ai_0
(main_view/cic_i/_3854_, 14.6 fF over 27 um, 0.85 ns in both extractions).

``flow/eco_repeaters.tcl`` now runs at the start of each ECO round: every
net whose slew reads more than 0.66 ns (the 0.75 ns limit less 12%) on
the routed layout's extraction gets, if its route is at least 300 um long,
a repeater (buf_16, or clkbuf_16 on a clock net) at the midpoint of the
routed path from its driver to its farthest load, outside the macros,
driving the loads whose paths pass that point; a shorter net's driver takes
the next drive strength of its own cell family.

The probe ran one ECO round with the step on R29's base ECO database
(5_5_eco.odb and its extraction), on one thread, with the step as it stood
before the shorter signal nets' drivers were included (clock drivers only):

.. list-table:: P32 against R29's second ECO round, base revision
   :header-rows: 1

   * - Figure
     - R29
     - P32
   * - Repeaters, drivers upsized
     -
     - 9 repeaters (2 on clock nets), 2 clock drivers
   * - repair_design in the round: slew violations found
     - 74
     - 9
   * - Cells touched, nets routed again
     - 66, 224
     - 64, 136
   * - Router violations at the end of the ECO route
     - 0
     - 0
   * - Slew violations after the round, flow's extraction
     - 59
     - 5
   * - Setup at ss after the round, flow's extraction
     - not read
     - +0.74 ns
   * - Cell pins over 0.75 ns at ss, sign-off's extraction rules and cut
       resistances (OpenSTA on the round's database)
     - 61 (sign-off)
     - 5, all on the o21ai_0's net (0.85 ns)

The o21ai_0's net is the one that the step now takes in, with the next
size of its driver (o21ai_1). The probe's own slew figure is read with
OpenSTA on the round's database and the same extraction settings as
sign-off's parasitics step; it is not a sign-off run.

5. Open at the time of writing
==============================

- Neither revision's R30 layout has reached sign-off. The base revision's
  last verdict stays R29's (SIGNOFF FAIL: clock-pin slew at tt and slew),
  and the rows of ``signoff/pending`` keep R29's base figures and R27's deep
  figures.
- The deep revision's setup at ss after the global route (-1.891 ns, after
  the antenna diodes) and its port registers (-1.284 to +0.656 ns) are
  misses that the ECO may only partly mend.
