..
   -----------------------------------------------------------------------------
   full_pass_second.rst : second full pass and the base revision's sign-off
   -----------------------------------------------------------------------------

=====================================================================
Run R15: routing and ECO of both revisions, sign-off of the base one
=====================================================================

Run R15 takes both revisions of the present outline (spine at 40%, channels at
20%, cluster channels at 45%) from run R14's global routes through detailed
routing and the ECO stage. The base revision went on to its GDS and a full
``signoff run``, and the deep revision's ECO stopped (section 3). The
placement, clock tree and global routes are R14's, whose scripts are the same
as R15's up to global routing. Detailed routing is bounded at twenty rounds
(``flow/droute.mk``), and both revisions ran side by side on seven threads each
(``make -f flow/flow.mk flow-final``).

1. Global routing and antennas
==============================

The following table gives R14's global routes after the tree, with the
antenna repair of ``flow/post_grt.tcl``.

.. list-table:: Global routing after the tree (run R14)
   :header-rows: 1

   * - Item
     - base
     - deep
   * - Overflow, met1 / met2 / met3 / met4
     - 360 / 1,351 / 282 / 164 (2,157)
     - 1,017 / 2,886 / 749 / 443 (5,095)
   * - Nets over the antenna rule, first and last of five repairs
     - 1,040, then 28
     - 1,100, then 13

2. Detailed routing
===================

The router's violations after each round are given below.

.. code-block:: text

   base  54,366  32,298  30,508  10,985  4,776  2,855  2,068  1,683  1,444  1,409
          1,006     836     699     610    565    519    484    852    538    507
            432
   deep  64,648  39,216  37,642  16,108  8,014  5,565  4,396  3,946  3,459  3,134
          2,608   2,350   2,117   1,958  1,905  1,781  1,674  2,825  1,847  1,501
          1,270

The base revision's first eight rounds equal R14's on eight threads. Of its
432 violations after the last round, 287 lie over the SRAMs, 86 in the
cluster channel and 29 in the spine. Their nets are mostly the main view's CIC
of the Q path and its banks' read data, which cross the second macro row from
the cluster channel, and the supply straps beside them:

.. code-block:: text

   Metal Spacing met4 93    Short met3 84    Short met2 83    Metal Spacing met3 73
   Short met1 61            Short met4 30
   nets: VPWR 89, VGND 69, main_view/bank*/net* 69, main_view/cic_q/net* 69,
         main_view/bank_read_data[*] 61, zoom_view/bank_read_data[*] 56

The deep revision's 1,270 lie mostly over the SRAMs (1,060), with 135 in the
spine and 64 in the cluster channel. Their nets are mostly the zoom view's
banks, the supply straps and the zoom view's sine table.

At round 5 the spine still held most violations (2,116 of 2,855), around two
hot spots of ROM logic: the zoom view's quarter-wave sine table (956 net
sources in one 100 um square) and the twiddle table of the zoom transform
(453). The router cleared those by round 20.

3. ECO
======

The ECO stage (``flow/eco.tcl``) first ran on the base revision with two
antenna rounds after its detailed route of four rounds. Its repair found 1,119
slew and 36 capacitance violations (975 cells resized, 72 buffers), one setup
endpoint that it could not repair, and 40 hold endpoints (40 buffers). It then
destroyed and rerouted the wires of 3,156 nets. Each route started over near
the router's first rounds:

.. list-table:: ECO routes of the base revision, first version
   :header-rows: 1

   * - Route
     - Rounds
   * - After repair
     - 25,708, 6,902, 5,989, 2,243
   * - After the first antenna repair (107 nets)
     - 16,141, 8,333, 7,829, 5,568
   * - After the second antenna repair (15 nets)
     - 10,803, 9,291, 9,244, ...

That run was stopped. The ECO now routes once, for up to thirteen rounds, and
reports the antennas that its nets break without repairing them, since the
flow repairs antennas on the global routes. R15's final layout of the base
revision comes from this version.

On the deep revision this version resized 1,093 cells, inserted 53 buffers and
76 hold buffers (67 endpoints), and rerouted 3,523 nets. Its route stopped in
the third round (32,486 and 10,432 violations after the first two) with
DRT-1231: the input of clkload43, a clkinv_16 load on the zoom view's clock
net clknet_5_14_0_zoom_clock that the ECO had not touched, had no access point
left. So the deep revision has no final layout in R15, and its last full
sign-off is still that of run R6.

On the base revision the second version repaired the same 1,119 slew
violations and 40 hold endpoints, rerouted the same 3,156 nets and ended its
route after thirteen rounds at 608 violations:

.. code-block:: text

   25,708  6,902  5,989  2,243  1,472  1,137  1,025  862  824  772  689  655  608

It left 110 nets over the antenna rule (131 pins), which it reports without
repair. The main view's clock-gate enable still missed setup after the ECO
(see section 4). ``runs/zoomraster_base_routed.png`` is the final layout of the
base revision, and ``runs/zoomraster_base_placed.png`` and
``runs/zoomraster_deep_placed.png`` are R14's placements.

4. The clock gate's enable
==========================

Before the ECO, the base revision's only setup miss at ss_100C_1v60 was the
enable of the main view's clock gate, -3.302 ns (extracted, ``flow/eco.tcl``
report before the ECO):

.. code-block:: text

   clock network delay (propagated)        5.741
   main_view/bank3/word_hit$_DFF_PN0_/Q    1.128    6.869
   main_view/wire1437/X (buf_12, 12 loads) 0.549    8.130
   main_view/_18_/Y (nor2_1)               3.791   11.921
   control/wire421/X (buf_12)              0.730   14.019
   control/_913_/X (a211o_2)               1.816   15.835
   main_gate/gate_cell/GATE                         16.033
   clock network delay at the gate         1.723   12.731 required

The gate's clock pin is 4.0 ns earlier than the launching register's, which
sits behind the gate, and the enable crosses the spine twice on long wires
(3.8 ns on one nor2_1 input). The ECO's repair could not buffer these nets
(RSZ-0075). The zoom view's gate met with 1.550 ns.

5. Sign-off
===========

``signoff run signoff/zoomraster.toml -D variant=base`` on the final layout of
the base revision passed 18 checks, among them grid, macros, ir, rtl, equiv,
gatesim, placement and power. Its verdict was FAIL only because the pending
rows of grid, macros, ir and rtl had nothing left to fail under them, and
those rows are removed. Run again with the rows removed (``--out``
build/signoff/zoomraster-base-final), it gave SIGNOFF OPEN: 22 checks passed,
and routing, antenna, drc, lvs, slack, clocks and electrical are open on their
pending rows. The following table gives the figures.

.. list-table:: Sign-off of the base revision (run R15)
   :header-rows: 1

   * - Check
     - Figure
   * - Setup, func, ss / tt / ff
     - -10.271 / +0.032 / +2.511 ns (21 endpoints miss at ss, all behind the
       main view's clock-gate enable)
   * - Setup, shift, ss / tt / ff
     - +16.889 / +17.446 / +17.671 ns
   * - Hold, func and shift, ss / tt / ff
     - +0.208 / +0.017 / -0.011 ns (one endpoint at ff)
   * - Recovery, func, ss
     - -1.501 ns, from core_reset_sync to zoom_view/broadcast_column[0]
       (4 endpoints)
   * - Routing (sign-off's checker)
     - 591 violations, 86 shorts between nets, 0 open nets
   * - Antennas
     - 110 nets
   * - DRC (the kit's deck)
     - 816 markers in 8 rules: m2.2 421, m1.2 319, m4.2 49, m4.1 12
   * - LVS
     - 5 shorts, 2,415 wire contacts at the SRAMs' inner met1, 0 opens
   * - Static IR drop
     - VPWR 0.82%, VGND 0.89% (limit 3%)
   * - Clocks
     - port-register skew of clk_core at ss 0.740 ns (limit 0.5), clock-pin
       slew at tt up to 202.8 ps on 8 pins (limit 150)
   * - Electrical, ss
     - slew over 0.75 ns at 2,877 pins, up to 11.28 ns; capacitance over at
       52 pins, up to 920 fF
   * - Die, final utilization
     - 3002.42 x 1778.88 um; 36.57% of the core less macros
       (``make utilization``)
   * - Power (workload)
     - 195.8 mW

The project's own checks on the same layout (``make signoff-own-base``) gave a
clk_core insertion delay of 1.734 to 6.326 ns and a skew of 1.218 ns over
registers and SRAM pins at ss, against 5.161 ns and 0.447 ns at the tree
stage. The scan flush shifted all eight chains (7,812 flops, 2,182 shift
cycles) through the final netlist, and ``make xcheck`` on the final netlist
found no unknown control output in 1,000 cycles after reset. ``make handoff
REVISION=base`` wrote the GDS, LEF abstract, netlist, pin list, SDC of both
modes and Liberty models and SPEF of three corners, and its checks passed.
``make compare-pins`` between the base revision's final layout and the deep
revision's routed layout (5_route.odb, whose pins are those of its floorplan)
found the 75 west, east and south pins identical and the 91 notch pins in the
same order and layer, moved by -73.44 um (-4.13% of the height).

6. Clock tree
=============

The tree stage of R14 (``make clock-tree`` on 4_cts.odb, estimated
parasitics) gave the following clk_core figures at ss_100C_1v60.

.. list-table:: clk_core at the tree stage (run R14)
   :header-rows: 1

   * - Revision
     - Insertion delay
     - Skew over registers and SRAM pins
   * - base
     - 1.424 to 5.161 ns
     - 0.447 ns
   * - deep
     - 1.416 to 5.178 ns
     - 0.413 ns

A trace of the latest sink behind the main view's gate (base) shows twelve
cells in series, every one a clkbuf_16 of 0.33 to 0.59 ns at ss, and under
0.05 ns of wire delay a stage. The tree builder gives the two gates a tree
of their own, rooted at the spine's centre, so the main gate's clock runs
1.5 mm east and back (0.9 ns). Each gate's tree is six levels deep, with
about 365 leaf clusters of ten registers, and the delay cells that
``flow/post_cts.tcl`` adds to early leaf groups overshoot their target by up
to 0.19 ns.

Run R16 tried the tree step alone on R14's base placement, on one thread.
Moving the gates' clock pins onto the trunk, with one clkbuf_16 halfway to
the farther gate, and trimming the overshooting delay cells gave an
insertion delay of 1.057 to 4.695 ns and a skew of 0.373 ns, with setup at
+0.454 ns after the post-tree repair. The gates' clock pins then see 0.245
ns of slew at tt_025C_1v80, over the 150 ps that sign-off allows, and larger
leaf clusters raised the registers' clock slew. At about 0.4 ns a stage, a
trunk of 2 mm and five levels for 3,500 sinks put the floor of such a tree
near 4.3 to 4.7 ns at ss, so the project's 2.5 ns needs another structure,
such as a gate for each region of its registers. R16's changes are not in
the flow.

7. Not done
===========

- The deep revision has no final layout in R15 (DRT-1231 in the ECO), so it
  had no sign-off run, no own checks and no hand-off views. The pin
  comparison read its routed layout instead. Its figures in
  ``signoff/pending`` are still those of run R6.
- ``make signoff`` was not run end to end from a clean checkout. R15 ran its
  stages one by one from R14's global routes.
- The ECO's own timing report holds two reports after the ECO for each mode,
  with different figures for the clock-gate enable (-3.92 and -9.18 ns at ss).
  The cause was not found; sign-off's figure is given above.
- The hold miss at ff (-0.011 ns) and the recovery miss are new against R14's
  tree stage and were not repaired.
