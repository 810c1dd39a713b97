..
   -----------------------------------------------------------------------------
   full_pass_eleventh.rst : run R29, mended register domain; probe P31
   -----------------------------------------------------------------------------

======================================================
Run R29: mended register domain, layout from synthesis
======================================================

Run R29 builds both revisions from a new synthesis of the RTL of commit
e13d383, whose register domain keeps the command code through presetn,
holds a setting write set up at the fetch answer's edge, and completes no
APB transfer while the domain is in reset. The flow is R28's
(``runs/full_pass_tenth.rst``) unchanged. Both revisions ran in one clone
of e13d383 from an empty build folder, the deep revision on seven threads
(cores 0 to 6) and the base revision on six (cores 8 to 13). Sign-off ran
in a clone of 066d22b, which adds the bench's new tests and the keyed
pending rows to the same RTL and flow.

1. Synthesis and global route
=============================

The synthesized netlist has 67,058 cells, 64,890 of them logic cells with
buffers and ties aside, against sign-off's size bar of 57,000 (R25: 67,237).
Both revisions' global routes ended without overflow.

.. list-table:: End of the global-route stage
   :header-rows: 1

   * - Figure
     - Base
     - Deep
   * - Overflow
     - 0
     - 0
   * - Leaf-group spread of clk_core, before and after the balance
     - 2.286 to 1.533 ns
     - 2.608 to 1.858 ns
   * - Port registers from the mean arrival, before and after
     - -1.128 to +0.234, then -0.187 to +0.244 ns
     - -0.896 to +0.819, then -0.298 to +0.820 ns (5 left in place)
   * - Setup repair at the end of the stage
     - no setup violation
     - no setup violation

2. Detailed route and ECO
=========================

The base revision's detailed route ended at 4 violations after 21 rounds
(57,951 / 33,194 / 31,848 / 11,062 / ... / 10 / 5 / 4 / 4) at 01:09 UTC,
1 h 41 min on six threads. Its ECO's first round touched 315 cells and
routed 127 nets again (44 clock nets beside touched cells); after three
antenna rounds it ended with 0 router violations. The second round touched
66 cells and routed 224 nets again. The final step ended at 02:03 UTC.

The deep revision's detailed route ended at 24 violations after 21 rounds
(64,030 / 39,801 / 36,860 / ... / 95 / 35 / 24) at 01:51 UTC, and its ECO
route stood at 41 violations when this record was written.

3. Sign-off, base revision
==========================

``make signoff-revision-base`` ran from 02:03 to 02:31 UTC on cores 7 to
14. The verdict was **SIGNOFF FAIL** with 21 checks passed, routing, DRC
and LVS among them:

.. code-block:: text

   FAIL  electrical   slew/func/ss_100C_1v60: 61 pins over; worst main_view/bank1/_293_/A 1.31 ns (at most 0.75)
                      slew/func/tt_025C_1v80: 21 pins over; worst main_view/bank1/_293_/A 0.887 ns (at most 0.75)
   FAIL  clocks       slew/func/tt_025C_1v80: 470.07 ps (at most 150), record_port/zoom_pacing/remaining[10]$_DFFE_PN0P_/CLK; 47 of 7790 pins over
   OPEN  size         cells: 64890 cells (at most 57000)
   SIGNOFF FAIL zoomraster-base (not signed off): 21 passed; failed: routing, lvs, slack, clocks, electrical; open: size, rebuilt, goals

Routing, LVS and slack failed only on the pending rows that they no longer
needed (R27's short and setup miss, and R27's port-register skew under
clocks). Those rows are removed, and the slew rows carry R29's figures.

.. list-table:: Base revision at sign-off, R29 against R27
   :header-rows: 1

   * - Item
     - R29
     - R27
   * - Setup / hold, worst over modes and corners
     - +0.805 / +0.056 ns
     - -0.039 ns at ss / met
   * - Routing, DRC, LVS
     - clean
     - 1 short to VGND
   * - Port-register skew
     - within 0.5 ns
     - 0.658 ns at ss
   * - Clock-pin slew at tt
     - 470.07 ps, 47 pins over
     - 197.84 ps, 10 pins over
   * - Slew over 0.75 ns
     - 61 pins at ss, 21 at tt
     - 18 pins at ss
   * - clk_core insertion at ss (make clock-tree)
     - 2.238 to 8.265 ns
     - 2.276 to 8.180 ns
   * - Final utilization
     - 37.81%
     - 37.36% (R25)

The own checks passed the scan flush (8 chains) and final utilization, and
``make handoff`` wrote the base views (timing models within 20 ps of flat
timing at every port). The clock leaves that the tree builder leaves up to
1,036 um long give the clock-pin slew miss, and the slew misses lie on one
group of nets in main_view/bank1.

4. Probe P31: clock leaves split before the upper rebuild
=========================================================

The tree stage was run once on R29's base 3_place.odb with the leaves whose
sinks reach or span more than 150 um cut into groups, each with a leaf
buffer at its centre (now in ``flow/post_cts.tcl``), on one thread in
549 s. Against R29's own tree:

.. list-table:: P31 against R29's tree, base revision
   :header-rows: 1

   * - Figure
     - R29
     - P31
   * - Clock pins over 150 ps at tt, placement estimates
     - 47, worst 0.339 ns
     - 0, worst 0.130 ns
   * - Same on a global route of each tree
     - 48, worst 0.493 ns
     - 2, worst 0.163 ns
   * - clk_core insertion spread at ss, placement estimates
     - 2.019 ns
     - 2.199 ns
   * - Leaves split, buffers added
     -
     - 32 of 775, 35

The wider spread comes from the rebuild giving the trees other depths. The
balance on the global routes was not run on P31's tree, and no routed
layout has been built with the split yet.
