..
   -----------------------------------------------------------------------------
   global_route_repair.rst : the flow with repair on global routes, to its stop
   -----------------------------------------------------------------------------

=====================================================================
Runs R19 and R20: the netlist of run S4 on the spine, to global route
=====================================================================

These runs took the netlist of run S4 (droop by rate class) through the flow of
this commit in both revisions, on the spine outline (flow/floorplans.tcl,
floorplan spine, 27.58% base and 29.41% deep starting utilization), with six
threads for the base revision and five for the deep one. Against run R18 the
flow now:

- gives scan_en and test_mode the shift mode's budget (constraints/flow.sdc);
- places the record and readout port registers beside their pins and ends
  each scan chain on the flop nearest its pins (flow/scan_stitch.tcl);
- repairs slew, capacitance and timing on the global routes at both corners,
  then antennas, and stops when global routing leaves any overflow
  (flow/route.mk, flow/post_grt.tcl);
- repairs antennas after every detailed route, the ECO's included.

1. Results
==========

Both revisions stopped at global routing, as the flow now requires, so no
repair on the global routes, detailed routing or sign-off followed. Run R19
built the base revision with a flow view of the SRAMs whose pins were drawn
out over their GDS metal; run R20 built both with the shipped pin shapes. The
figures are given in the following table.

.. list-table:: Global route, spine outline
   :header-rows: 1

   * - Run
     - Revision
     - Usage
     - Overflow
     - Across SRAMs
     - Row above macro tops
     - Elsewhere
   * - R19
     - base
     - 47.5%
     - 3,130
     - 2,064
     - 843
     - 145
   * - R20
     - base
     - 48.2%
     - 1,328
     - 453
     - 617
     - 143
   * - R20
     - deep
     - 56.2%
     - 8,679
     - 6,040
     - 876
     - 1,536

The last three columns sum the units that each final congestion report lists
(3,052, 1,213 and 8,452). R18 had left 1,167 in the base revision and 7,960
in the deep one, with the older netlist and flow.

After the tree and its repair, neither revision had a setup violation at ss
in the flow's own report, and hold was repaired to the 0.15 ns margin (338 and
318 endpoints). The registers' latest arrivals of clk_core were 4.907 to
5.206 ns (base) and 4.852 to 5.154 ns (deep) at the tree stage, against the
project's 2.5 ns insertion. The port registers stood 9.8 um from their pins,
and the chain ends 146 to 502 um from theirs (the row r1 SRAMs line the south
edge).

2. Causes
=========

The gcell row just above each macro's top edge is covered by the macro for
0.8 um, and global routing gives that row's vertical edges no capacity, so
every wire that leaves a cell in that row upward, or reaches a top-edge pin,
counts as overflow. The routes across the SRAMs come from nets between band 1
and the spine: the write ports of row r2 face the spine while their banks'
logic sits in band 1, and bank read data, clock leaves and scan enables cross
too. In the deep revision the strip leaves the spine under the notch at 44%
of its area, and 6,040 units lie on routes across the SRAMs. Drawing the SRAM
pins over their GDS metal put the pins' access inside the macros' blocked
gcells (R19), so the flow keeps the shipped shapes.

Run P14 held the gcell row above each macro's top edge at 5% placement
density (flow/keepouts.tcl). On the base revision of R20 this took that row's
overflow from 617 to 290 units and the total from 1,328 to 1,120 (usage
47.1%); the routes across the SRAMs fell from 453 to 415, and the units
elsewhere rose from 143 to 338. The keep-out stays in the flow. A hard
blockage there covered the row's tap cells and stopped legalization
(DPL-0033).

Run R21 built both revisions with the keep-out in the flow. The base revision
repeated P14 exactly (1,120 units). The deep revision left 3,177, against
8,679 in R20: 1,939 on routes across the SRAMs, 505 in the row above the
macro tops and 604 elsewhere, 533 of those away from any macro (usage
52.7%), of the 3,048 that its congestion report lists.

Run P15 routed R21's tree databases again, global routing alone with 30
rounds, to find which of the two causes binds. Lowering the met1 and met2
adjustments from 0.45 and 0.35 to 0.40 and 0.30 took the overflow from 1,120
to 306 units (base) and from 3,177 to 658 (deep). Moving the ten macros
0.8 um down, so that their top edges lie on the 6.9 um gcell grid, took it
to 497 and 1,748 with the old adjustments, and to 82 and 168 with the new
ones. The cells were not moved for the probe, so some overlap the macros'
bottom edges by 0.8 um. With both changes the base revision left no overflow
on met1 and met2, and the congestion reports' sums fell over the rounds from
448 to 1 (base) and from 227 to 30 (deep).

.. list-table:: Global-route overflow after the tree, probe P15 on R21's databases
   :header-rows: 1

   * - Macro top edges
     - met1 / met2 adjustment
     - Base
     - Deep
   * - 0.8 um above the grid
     - 0.45 / 0.35
     - 1,120
     - 3,177
   * - 0.8 um above the grid
     - 0.40 / 0.30
     - 306
     - 658
   * - on the grid
     - 0.45 / 0.35
     - 497
     - 1,748
   * - on the grid
     - 0.40 / 0.30
     - 82
     - 168

The outline now puts every macro's top edge on the grid
(flow/outline.tcl), global routing takes 0.40 and 0.30 on met1 and met2
(flow/pre_route.tcl) and runs up to 50 rounds, and the keep-out above the
macro tops stays. The remaining units lie on met3 and met4 after layer
assignment (66 and 16 in the base revision).

3. Not run
==========

Within the runs of this record, detailed routing, the ECO, the final layout
and sign-off of the netlist of run S4 were not run, because neither revision
left a global route without overflow. Run R23 (``runs/full_pass_fifth.rst``)
then took both revisions through global routing without overflow and into
detailed routing. The repair on global routes was measured only on run R18's
clock-tree database (with the overflow allowed for that measurement): setup
at ss from -0.380 to +0.130 ns, hold at ff from -0.538 to +0.065 ns, slew
violations from 5,154 to 647.
