..
   -----------------------------------------------------------------------------
   integration.rst : ZoomRaster hand-off views and chip integration notes
   -----------------------------------------------------------------------------

=============================
ZoomRaster integration notes
=============================

1. Design
=========

ZoomRaster is one flat sky130hd block, ``zoomraster``, with ten 512 x 32
two-port SRAMs, delivered in two revisions from one netlist. The base
revision has the notch of the specification, and in the deep revision the
notch is deeper by a strip across its full width. The chip reaches the block
through its signal pins on met2 and met3 at the outline, feeds it through its
met4 supply straps from its own met5 grid, and routes over it on met5 only.

The block is not signed off. Every figure below that is measured on a layout
stands in the tables of section 10, one table for each revision, and names
the run whose layout it was measured on: run R25 for the base revision and
run R17 for the deep revision. Those tables are refreshed from the final
layouts, and the rest of this document holds only figures of the design.

2. Hand-off views
=================

``make handoff REVISION=base`` and ``make handoff REVISION=deep`` write the
views of one revision into ``build/handoff/REVISION/`` from its final layout
and the parasitics extracted by its sign-off run (``flow/handoff.mk``). Every
view that it writes starts with a line that says that it is generated and by
which script. The GDS and the SPEF are copies and carry no such line. The
views are given in the following table.

.. list-table:: Views of one revision
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - zoomraster_REVISION.gds
     - Final layout
     - Copy of the flow's GDS
   * - zoomraster_REVISION.lef
     - Abstract: L outline, pins, supply straps, obstructions
     - flow/handoff_views.tcl
   * - zoomraster_REVISION.v
     - Gate netlist without taps, fill and decaps
     - flow/handoff_views.tcl
   * - pins_REVISION.csv
     - Name, direction, edge, layer, centre and size of every signal pin
     - flow/handoff_views.tcl
   * - zoomraster_REVISION_CORNER.lib
     - Port timing model of one corner
     - flow/handoff_timing.tcl, scripts/handoff_liberty.py
   * - zoomraster_REVISION_CORNER.spef
     - Extracted parasitics of one corner
     - Copy from the sign-off run
   * - zoomraster_REVISION_func.sdc, zoomraster_REVISION_shift.sdc
     - Stand-alone constraints of each mode
     - flow/handoff_sdc.tcl
   * - model_check_CORNER.txt, model_margin_CORNER.txt
     - Each model against flat timing of the layout
     - scripts/check_timing_model.py

``make handoff-compare`` then compares the two pin lists
(``build/handoff/pins_compare.txt``), and ``make handoff-commit`` copies the
LEF abstracts, the models, the pin lists, the model checks and the comparison
into ``handoff/``. Sign-off compares the committed LEF and Liberty files with
the ones that ``make handoff`` has just built (``[[rebuilt]]`` in
``signoff/zoomraster.toml``), so the committed views are written from the
final layouts only.

``make handoff-faults`` shows every hand-off check failing on a planted fault:
the LEF read-back on an abstract without its OVERLAP rectangles and with
rec_tdata[0] moved by 5 nm, the model check on a model whose plane_tvalid is
0.5 ns late, the pin
comparison on a deep pin list with rec_tdata[0] moved by 5 nm and two notch
pins swapped, and the SDC check on ``constraints/func.sdc``, which sources a
helper of the sign-off tool.

3. Outline and pins
===================

3.1 Outline
-----------

The outline is an L with its long leg along the south edge. The notch at the
north-east corner spans the die from the inside corner to the east edge and
from the notch edge to the north edge. Both revisions have the same bounding
box, and only the notch edge differs. Its height and the areas are given in
section 10.

The LEF abstract gives the bounding box as its SIZE and the L as two
rectangles on the OVERLAP layer, one for each leg. The sky130 technology LEF
defines no OVERLAP layer, so the chip's technology must define one (a layer
of TYPE OVERLAP, or ``odb::dbTechLayer_create $tech OVERLAP OVERLAP`` before
the abstract is read in OpenROAD). Without it the reader warns of an
undefined layer and keeps the rest of the abstract, and the notch is then
seen as part of the block. The OVERLAP rectangles are written last in the
OBS statement for that reason.

3.2 Obstructions
----------------

li1 and met1 to met4 are obstructed over the whole L, less each pin on that
layer widened by the layer's minimum spacing. No shape of the block is above
met4, so the chip may route on met5 anywhere over the block and on every
layer in the notch.

3.3 Signal pins
---------------

Every signal pin is one rectangle that touches the outline. The pins are
placed by edge, as listed in the interface description, and are given in the
following table. Each pin's centre and size is in ``pins_REVISION.csv``.

.. list-table:: Signal pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Size (width x height)
     - Ports
   * - West
     - 21
     - met3
     - 1.00 x 0.30 um
     - clk_core, rst_core_n, rec_t*
   * - East, below the notch
     - 36
     - met3
     - 1.00 x 0.30 um
     - plane_t*
   * - South
     - 18
     - met2
     - 0.14 x 1.00 um
     - scan_in, scan_out, scan_en, test_mode
   * - Notch edge, facing south
     - 91
     - met2
     - 0.14 x 1.00 um
     - pclk, presetn, APB port, irq

In the deep revision the west, east and south pins keep their positions and
layers, and the notch pins keep their x positions, order and layer and move
down with the notch edge by its depth. ``make handoff-compare`` checks exactly
this on the two pin lists, reading the notch depth from the OVERLAP
rectangles of the two LEF abstracts.

4. Power
========

4.1 Supply pins
---------------

The block has two supply pins, VPWR and VGND. Each is a set of met4 straps,
1.60 um wide, running north to south with a pitch of 27.14 um for each net,
the nets 13.57 um apart (``flow/pdn.tcl``). The straps are cut where an SRAM
fences its own rings, so each net has several hundred strap segments, and
each segment is a pin shape in the LEF abstract. The met4 ring stripes of the
SRAMs are no block pins, so the rings draw their current through the block's
own grid.

4.2 The chip's met5 grid
------------------------

The chip's met5 grid must run east to west over the block and reach every
met4 strap segment of both nets, with a via stack at each crossing. A segment
that no met5 strap crosses is fed only through the block's met1 rails.

The sign-off IR analysis held every met4 pin shape at the supply along its
whole length, which is a met5 grid of zero pitch. It assumed no met5 pitch or
width, so the drop along the met4 straps between two met5 straps is not in
the block's figure. The plan's analysis with sources where an assumed met5
pitch crosses the straps has not been run, and the met5 pitch and width stay
open (section 9).

The block's limit is a static drop of 3% of the supply on each rail, with each
SRAM counted as 8 mW above its own Liberty power. The drops of the levels add,
so the chip's grid down to the met4 pins and along them has the rest of the
3%, less the block's own drop given in section 10 for each revision.

4.3 Power
---------

Sign-off computes the power of the testbench's sustained workload at
tt_025C_1v80, in the functional mode, with clk_core at 12 ns and pclk at
20 ns, and adds 8 mW to each of the ten SRAMs. The figures are given in
section 10. The SRAMs' share rests on their typical view and the assumed
8 mW, so it is an estimate.

5. Clocks and resets
====================

5.1 Clocks
----------

The clocks are given in the following table.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pin
     - Period, func
     - Waveform signed off
     - Period, shift
   * - clk_core
     - west, met3
     - 12.0 ns
     - rise at 0, fall at 8.0 ns
     - 40.0 ns
   * - pclk
     - notch edge, met2
     - 20.0 ns, asynchronous to clk_core
     - 50% duty cycle
     - 40.0 ns

clk_core is the ADC clock divided by three, so its high phase is 4 ns or
8 ns. Sign-off assumed the 8 ns high phase (a duty cycle of 66.7%), because
the SRAM read data follows the falling edge and the later fall leaves the
SRAM read paths the least time. A 4 ns high phase is therefore covered, and
any phase shorter than 4 ns is not.

Both clocks have their own trees inside the block, and the SRAM clock pins are
balanced with the registers of clk_core. The insertion delay from each clock
pin to the register clock pins is given at each corner in section 10, as the
earliest and latest arrival that the timing model states
(min_clock_tree_path and max_clock_tree_path) and as the mean arrival that
sign-off measured. The chip balances its own clk_core and pclk sinks against
the mean arrival. The models already hold the block's insertion delay in every
arc, so the chip must not add it as latency again.

5.2 Resets
----------

rst_core_n resets the clk_core domain and presetn the pclk domain. Both are
asserted asynchronously and released through a two-stage synchronizer in
their own domain, which test_mode bypasses. Each must be held low for at least
80 ns, four pclk periods and more than six clk_core periods. After rst_core_n
the block clears its histogram banks in 512 clk_core cycles, and rec_tready
and plane_tvalid stay low until STATUS[0] is high.

The constraints bound each reset by a maximum delay from its pin (12 ns for
rst_core_n and 20 ns for presetn, without clock latency) and take no hold
check on it. The timing models hold an arc of each reset against its clock,
which does not reproduce that bound, so the chip keeps the maximum delays of
the hand-off SDC on the reset paths up to the block's pins.

6. Port budgets and constraints
===============================

The budgets of the functional mode are given in the following table, outside
the block and against the mean clock arrival of the block's registers.

.. list-table:: Port budgets, func
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - rec_tdata, rec_tvalid, rec_tlast, rec_tready
     - clk_core
     - 5.4 / 0.0 ns
     - 6.0 / 0.0 ns
   * - plane_tdata, plane_tvalid, plane_tlast, plane_tuser, plane_tready
     - clk_core
     - 4.8 / 0.0 ns
     - 5.0 / 0.0 ns
   * - APB inputs, prdata, pready, pslverr, irq
     - pclk
     - 10.0 / 0.0 ns
     - 9.0 / 0.0 ns
   * - scan_in, scan_out, scan_en
     - clk_core, chain 7 on pclk
     - 4.0 / 0.0 ns
     - 4.0 / 0.0 ns

In the shift mode every port has 10 ns outside the block on its clock.
Every input is driven by a sky130_fd_sc_hd__buf_4 and every output carries
10 fF. The setup uncertainty is 3% of the period and the hold uncertainty
50 ps, with 5% OCV on cells and nets and 10% on the SRAMs.

The project's own SDC places each budget at the mean clock arrival through a
helper of the sign-off tool. The hand-off SDC of each mode is the one that
OpenSTA writes back after reading that SDC on the layout at ss_100C_1v60, so
it holds only SDC commands, numbers and object names: each port budget refers
to one register clock pin near the mean arrival (-reference_pin), named in
section 10. It times the layout as the project's SDC does (the same worst
slacks), and ``scripts/check_sdc.py`` holds it to plain SDC.

7. Timing models
================

7.1 Contents
------------

Each model is written by OpenSTA's write_timing_model in a session that loads
one corner only, so that the fast corner's model keeps its own
clock-to-output delays. It reads the layout, the corner's extracted SPEF and
the hand-off SDC of the functional mode without its input drivers and output
loads, which the chip supplies. A model holds the setup and hold of every
input against its clock, the clock-to-output of every output as a table over
its load, every pin's capacitance with its net, the clock tree paths, and the
block's limits: a maximum transition of 0.75 ns at every input and, at every
output, the load that its driver may still take beyond the block's own net.
test_mode and scan_en are held at 0 in the functional mode, so they have no
arc. No model of the shift mode is made.

7.2 What a model leaves out
---------------------------

write_timing_model leaves the SDC's derates out of every arc, and its setup
and hold values are single numbers that do not depend on the input
transition. A model is therefore the block at its corner without OCV and
with ideal input transitions. A derate that the chip applies to the model
cell changes its clock-to-output delays only, so it does not restore the
block's OCV on the input checks.

7.3 Check against flat timing
-----------------------------

``make handoff`` compares every model with flat timing of the same layout on
each port's worst path (``scripts/check_timing_model.py``). OpenSTA times the
hand-off netlist with the corner's SPEF, and separately a top with one
instance of the model, both with the hand-off SDC of the functional mode.
On both sides the budgets refer to the clock pins instead of the internal
register, and the derates and input drivers are left out, which is what the
model states. The setup and hold slacks of the worst path from every input
and to every output must agree within 20 ps. The reset pins are not compared
(section 5.2). The results are in section 10.

A second run with the SDC's derates and drivers kept on both sides measures
what the model leaves out (model_margin_CORNER.txt). It judges nothing. The
model's slack lies above the flat slack on every port, by the amounts given
in section 10, and most at the setup checks of plane_tready, rec_tvalid and
rec_tlast, whose nets inside the block are large. Until the block is timed flat at the chip
level, the chip must take at least that margin on the block's ports at each
corner, or time the block flat from the hand-off netlist and SPEF.

8. Test
=======

Full scan has eight chains, scan_in[i] to scan_out[i]. Chains 0 to 6 shift on
clk_core and chain 7 on pclk, and no chain mixes clocks. Shift is at 25 MHz
(both clocks at 40 ns) with scan_en and test_mode at 1. test_mode also holds
the SRAM chip selects off and bypasses the reset synchronizers, so the resets
reach every flop directly during test, and the view clock gates take scan_en
as their test enable. In the functional mode both pins must be held at 0.
The SRAMs are not tested by scan, and the block has no memory test.

9. Items not signed off
=======================

The following items are open for the chip. The block's own open items with
their figures stand in ``signoff/pending``.

- The block does not pass sign-off. In the base revision (run R25) setup at
  ss misses on the readout port's path from plane_tready, and in the deep
  revision (run R17) routing, DRC, LVS and antennas are not clean either
  (``signoff/pending``).
- The SRAMs have a typical view only (TT, 1.8 V, 25 C), used at every corner
  with a wider derate of 10%. Every timing and power figure through an SRAM is
  an estimate, and so is every model arc that passes one.
- The IR drop was judged with every met4 pin held at the supply, so the met5
  pitch and width that the block needs are not known (section 4.2).
- The models carry neither OCV nor input transition (section 7.2). The
  margins of section 10 stand in for them.
- The reset arcs of the models do not reproduce the bound of the constraints
  (section 5.2).
- The LEF abstract has no antenna data on its pins. The chip's antenna check
  sees the pins as plain metal.
- The OVERLAP layer is not in the kit's technology LEF (section 3.1).
- No timing model of the shift mode is made. The shift mode is signed off in
  the block only.
- The hand-off SDC names the register pin near the mean arrival at
  ss_100C_1v60. Sign-off chooses it at each corner, and the pins chosen at tt
  and ff may differ by some picoseconds of arrival.

10. Measured figures
====================

The figures of this section come from the layouts named in each table, with
``make handoff`` and the sign-off run of that layout. They are written again
from the final layouts.

10.1 Base revision, run R25
---------------------------

The figures of the base revision are given in the following table.

.. list-table:: Base revision, layout of run R25
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - Die, bounding box
     - 3002.42 x 1784.32 um (5,357,278 um2)
     - make handoff, LEF
   * - Notch
     - x 1515.70 to 3002.42 um, y 1305.60 to 1784.32 um
     - make handoff, LEF
   * - Area of the L
     - 4,645,555 um2
     - make handoff, LEF read-back
   * - Supply pin shapes on met4
     - 363 for VPWR, 363 for VGND
     - sign-off, ir
   * - Static IR drop at tt, block only
     - VPWR 0.89% (16.1 mV), VGND 0.89% (15.9 mV)
     - sign-off, ir
   * - Workload power at tt
     - 195.9 mW, of which SRAMs 120.8 mW and clock 29.3 mW
     - sign-off, power
   * - clk_core insertion, ss / tt / ff, earliest to latest
     - 5.02 to 6.70 / 2.81 to 3.81 / 1.83 to 2.41 ns
     - timing models
   * - clk_core mean arrival, ss / tt / ff
     - 5.712 / 3.190 / 2.064 ns
     - sign-off, clocks
   * - pclk insertion, ss / tt / ff, earliest to latest
     - 0.96 to 1.00 / 0.55 to 0.57 / 0.37 to 0.39 ns
     - timing models
   * - pclk mean arrival, ss / tt / ff
     - 1.145 / 0.647 / 0.439 ns
     - sign-off, clocks
   * - Reference pins of the hand-off SDC
     - clk_core main_view/level/magnitude_real[4]$_DFF_P_/CLK, pclk registers/setting_main_level[7]$_DFFE_PN0P_/CLK
     - make handoff, SDC
   * - Worst slack, func, setup and hold, ss / tt / ff
     - -0.617 and +0.501 / +2.651 and +0.150 / +2.767 and +0.074 ns
     - sign-off, slack
   * - Worst slack, shift, setup at ss
     - +17.466 ns
     - sign-off, slack
   * - Model against flat timing, worst difference, ss / tt / ff
     - 0.9 / 0.6 / 0.5 ps on 302 port checks each (within 20 ps)
     - make handoff, model_check
   * - Model above flat timing with derates and drivers, ss / tt / ff
     - 45 to 630 / 29 to 351 / 22 to 225 ps
     - make handoff, model_margin

10.2 Deep revision, run R17
---------------------------

The figures of the deep revision are given in the following table.

.. list-table:: Deep revision, layout of run R17
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - Die, bounding box
     - 3002.42 x 1778.88 um (5,340,945 um2)
     - make handoff, LEF
   * - Notch
     - x 1515.70 to 3002.42 um, y 1226.72 to 1778.88 um, 73.44 um (4.13% of the height) deeper than the base
     - make handoff, LEF and handoff-compare
   * - Area of the L
     - 4,520,038 um2
     - make handoff, LEF read-back
   * - Supply pin shapes on met4
     - 363 for VPWR, 363 for VGND
     - sign-off, ir
   * - Static IR drop at tt, block only
     - VPWR 0.82% (14.7 mV), VGND 0.89% (16.0 mV)
     - sign-off, ir
   * - Workload power at tt
     - 196.1 mW, of which SRAMs 120.9 mW and clock 29.4 mW
     - sign-off, power
   * - clk_core insertion, ss / tt / ff, earliest to latest
     - 4.95 to 6.14 / 2.74 to 3.46 / 1.82 to 2.24 ns
     - timing models
   * - clk_core mean arrival, ss / tt / ff
     - 5.813 / 3.245 / 2.113 ns
     - sign-off, clocks
   * - pclk insertion, ss / tt / ff, earliest to latest
     - 0.98 to 1.03 / 0.56 to 0.59 / 0.38 to 0.40 ns
     - timing models
   * - pclk mean arrival, ss / tt / ff
     - 1.200 / 0.679 / 0.454 ns
     - sign-off, clocks
   * - Reference pins of the hand-off SDC
     - clk_core zoom_view/transform/current_sample[25]$_DFFE_PP_/CLK, pclk registers/prdata[19]$_SDFFCE_PP0P_/CLK
     - make handoff, SDC
   * - Worst slack, func, setup and hold, ss / tt / ff
     - -17.234 and +0.329 / -3.531 and +0.119 / +2.609 and +0.032 ns
     - make handoff, same as sign-off
   * - Worst slack, shift, setup at ss
     - +9.926 ns
     - make handoff
   * - Model against flat timing, worst difference, ss / tt / ff
     - 8.9 / 6.9 / 5.3 ps on 302 port checks each (within 20 ps)
     - make handoff, model_check
   * - Model above flat timing with derates and drivers, ss / tt / ff
     - 21 to 550 / 24 to 270 / 21 to 164 ps
     - make handoff, model_margin

Both revisions have 166 signal pins, and ``make handoff-compare`` on the two
pin lists found the 75 west, east and south pins identical and the 91 notch
pins moved by -73.44 um in their order.
