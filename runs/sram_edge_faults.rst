..
   -----------------------------------------------------------------------------
   sram_edge_faults.rst : wires inside the SRAMs, cause and flow LEF
   -----------------------------------------------------------------------------

=========================================================
Runs R17 and R18: wires inside the SRAMs and the flow LEF
=========================================================

The LVS check of sign-off (Magic extraction and Netgen) found wires that touch
the SRAMs' inner met1 and met2 in the final layouts of runs R17 and R18, and
in each layout one short that joins VPWR and VGND through a signal net beside
an SRAM. This record locates those wires by query, compares the SRAM's LEF
with its GDS, and finds the cause in routing, not in the LEF. The LEF that
the flow gives the router now shows all met1 to met4 metal of the GDS, which
it did not on 123 pins, but that change does not remove these faults.

The layouts read are R17's base and deep databases after global routing,
detailed routing and the ECO, and R18's base revision after the same stages.
R18's present final layout is that of the second ECO of the base revision,
from which ``signoff run`` reported 4 contacts and the short through
main_view/bank1/_056_. The layout of its first ECO (10 contacts, the short
through main_view/bank1/_049_) was overwritten, and it is known from its
sign-off reports only. The queries ran on two threads.

1. Where the wires are
======================

``scripts/sram_intrusions.py`` lists the signal wires that overlap an SRAM
obstruction of their own layer, and the global-route guides that run under an
obstruction beyond the macro's outer gcells. It fails when any such wire is
left, and ``make sram-intrusions`` runs it on a layout.

.. code-block:: text

   make sram-intrusions \
       LAYOUT_DB=build/flow/results/sky130hd/zoomraster/base/6_final.odb

On R18's final base layout it found two nets, both in
main_view/hist_memory1/macro (R180, outline 787.98, 543.36 to 1471.08,
959.90 um), near its north-east corner, where the channel between the two
histogram clusters meets the spine. The four LVS contacts lie on these wires.
The nets and their deepest shapes are given in the following table.

.. list-table:: Wires inside an SRAM obstruction, R18 base, second ECO
   :header-rows: 1

   * - Net
     - Shapes (met1, met2, met3, met4)
     - Deepest shape
     - In from the outline
   * - main_view/bank1/_056_
     - 4, 5, 3, 0
     - met2 at 1401.72, 891.15 to 1401.98, 891.47 um
     - 68.75 um
   * - main_view/bank1/_057_
     - 6, 3, 4, 2
     - met1 at 1366.36, 873.90 to 1428.37, 874.04 um
     - 86.00 um

Each of the two nets runs a met3 wire from the spine across the top edge of
the SRAM (_056_ at x 1399.63 to 1399.93 um, y 952.87 to 959.97 um). Seen from
the macro, that wire crosses its met3 vssd1 ring (1.36 to 3.10 um in) and
vccd1 ring (4.76 to 6.50 um in). Both rings are pins of the LEF and are
joined to the block's supplies, and the signal net joins VPWR to VGND through
them. The flow's router knew of all these shapes. Its report after the ECO,
``5_4_eco_drc.rpt``, holds 96 of its 223 remaining violations against the
SRAM instances, among them:

.. code-block:: text

   violation type: Short
           srcs: net:main_view/bank1/_056_ net:VGND
           bbox = (1399.6300, 956.8000) - (1399.9300, 958.5400) on Layer met3
   violation type: Short
           srcs: net:main_view/bank1/_056_ net:VPWR
           bbox = (1399.6300, 953.4000) - (1399.9300, 955.1400) on Layer met3
   violation type: Short
           srcs: net:main_view/bank1/_056_ inst:main_view/hist_memory1/macro
           bbox = (1435.1300, 889.2000) - (1470.4600, 889.3400) on Layer met1

The first ECO's layout failed the same way at the same corner. Its routing
check listed ``inst:main_view/hist_memory1/macro and main_view/bank1/_049_ at
1434.050 930.410 um`` on met1, 29 um inside the SRAM.

2. The SRAM's LEF against its GDS
=================================

``scripts/check_sram_view.py`` reads a LEF of sky130_sram_2kbyte_1rw1r_32x512_8
and the kit's GDS of it, and counts the merged GDS shapes on met1 to met4 that
lie outside all obstructions and pin shapes of the LEF. The results on the
LEF that R17 and R18 routed with are given in the following table.

.. list-table:: GDS shapes outside the LEF, flow LEF of R17 and R18
   :header-rows: 1

   * - Layer
     - GDS shapes
     - Outside the LEF
     - Area
     - Farthest in from the outline
   * - met1
     - 38,855
     - 0
     - 0
     - none
   * - met2
     - 4,095
     - 0
     - 0
     - none
   * - met3
     - 2,206
     - 16
     - 3.648 um2
     - 1.06 um
   * - met4
     - 1,887
     - 107
     - 24.396 um2
     - 1.06 um

The LEF obstructs met1 and met2 from 0.62 um inside the outline, and the
GDS's met1 and met2 begin at least 8.06 um inside it. No met1 or met2 metal is
hidden from the router. The 123 pieces on met3 and met4 are the inner
0.6 um of the 123 signal pins. The LEF's pin shape ends 1.06 um from the
outline, its obstruction begins at 1.66 um, and the metal between belongs to
the pin.
li1 has no obstruction in the LEF, but the flow routes from met1 up.

A further query, a script run once and not kept in the repository, took each
wire shape inside an SRAM outline to the macro's own coordinates and compared
it with the GDS metal of other nets. No such shape of R18 (6 shapes) or of R17
base (136) lay on metal that the LEF hides. In R17 deep, 2 of 474 did. They
belong to a met4 wire of clknet_5_19__leaf_main_clock at the bottom edge of
main_view/hist_memory1/macro, which also overlaps the pin shape of the
unconnected dout0[17], and the router saw that fault as well.

3. Cause
========

Global routing runs with ``-allow_congestion`` in the flow and in the ECO, and
part of the overflow that it keeps lies on gcells wholly under an SRAM, where
no layer from met1 to met4 has a track. The detailed router follows those
guides. Where its rounds end before it has taken a net round the SRAM, the
wires stay under the obstruction, and a net that leaves the SRAM across its
edge crosses both supply rings. The following table gives, for each layout,
the global route's overflow inside the SRAMs and the nets at each stage.

.. list-table:: Guides and wires under SRAM obstructions
   :header-rows: 1

   * - Layout
     - Congestion report entries of the flow's global route, inside SRAMs at capacity 0
     - Nets with a guide under an obstruction, flow's global route and ECO
     - Nets with wires inside an obstruction, flow's route and ECO
   * - R17 base
     - 1,109 of 1,818
     - 77, 96
     - 7 (153 shapes), 12 (224)
   * - R17 deep
     - 3,215 of 4,621
     - 149, 202
     - 33 (596), 45 (825)
   * - R18 base
     - 388 of 888
     - 57, 80
     - 0, 2 (27)

Each net with wires inside an obstruction had a guide under it, in all five
layouts (7 of 7, 12 of 12, 33 of 33, 45 of 45 and 2 of 2). R18's flow route
of 21 rounds took all 57 such nets round the SRAMs. The second ECO's
incremental global route of 3,474 nets left 80 nets with such guides, and its
13 rounds left 2 of them inside main_view/hist_memory1/macro. The fix belongs
to global routing. A global route without overflow, in the flow and in the
ECO, leaves no guide on a gcell without tracks. This record does not make
that change.

4. Change to the flow LEF, tried and withdrawn
=============================================

A generator drew the flow's copy of the LEF from the kit's LEF and GDS. It
added the antenna gate area of 0.06 um2 to each input pin, as the rule before
it did, and drew each pin shape out over its own metal, din0[0] for example
from 115.60, 0.00 to 115.98, 1.06 um to 115.98, 1.66 um, and a second script
held the copy to the GDS. Run R19 built the base revision with it, and global
routing left 3,130 units of overflow, 2,064 of them on routes across the
SRAMs; run R20, the same flow with the shipped pin shapes, left 1,328. The
longer pins put their access into the macros' blocked gcells, so the flow's
copy keeps the shipped shapes, and both scripts were removed.

The checks were run on good and bad inputs, with the results given in the
following table.

.. list-table:: The checks on the old and new LEF, and on layouts
   :header-rows: 1

   * - Check and input
     - Result
   * - check_sram_view.py, the flow LEF of R17 and R18
     - FAIL, 123 shapes outside (met3 16, met4 107)
   * - check_sram_view.py, the new flow LEF
     - PASS, 0 shapes outside
   * - check_sram_view.py, the new LEF with its met1 and met2 obstruction
       drawn 10 um inside the outline
     - FAIL, 634 shapes outside (met1 474, met2 160)
   * - sram_intrusions.py, R18 base after the ECO (``6_final.odb``)
     - FAIL, 2 nets, 27 shapes
   * - sram_intrusions.py, R18 base after the flow's route
       (``5_2_route.odb``)
     - PASS, 0 nets

The new LEF was built by ``make -f flow/flow.mk flow-views`` in 24 s. The two
LEF scripts are no longer in the repository.

5. Cost at the pins
===================

No obstruction was added, and no pin shape lost area. The 123 longer pin
shapes now meet the obstruction at their inner end, where none did before.
Pin access was measured on a probe database with the ten SRAMs alone, at R18's
places and orientations on the flow's tracks, each signal pin on a net of its
own, with ``pin_access`` of OpenROAD on met1 to met4. The results are given in
the following table.

.. list-table:: Pin access of the SRAMs, five placement classes, 625 pins
   :header-rows: 1

   * - LEF
     - Access points (all planar)
     - Pins without access
   * - Flow LEF of R17 and R18
     - 1,131
     - 0
   * - New flow LEF
     - 1,390
     - 0

6. What failed or was not run
=============================

- No layout was built with the new LEF, and no detailed routing test was run
  on it. The change cannot remove the faults of section 1, since no wire of R17
  or R18 but the two shapes in R17 deep lay on the metal that it adds.
- The wires inside main_view/hist_memory1/macro and the short between VPWR and
  VGND remain in R18's base layout. The change to global routing that section 3
  calls for is not made here.
- The first ECO's layout of R18 base no longer exists. Its 10 contacts were
  located from its sign-off reports only.
- The query against the GDS metal of section 2 and the pin access probe of
  section 5 are not in the repository.
- Pin access was read as totals of the router, not per pin.
- ``scripts/sram_intrusions.py`` counts only wires that overlap an obstruction,
  not wires too close to one, and takes the gcell pitch in x for both
  directions.
