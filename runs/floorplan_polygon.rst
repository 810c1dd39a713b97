..
   -----------------------------------------------------------------------------
   floorplan_polygon.rst : L-shaped die, SRAM ring pins and the grid check
   -----------------------------------------------------------------------------

=================================================
Run F1: L-shaped die and the SRAM supply rings
=================================================

The floorplan scripts were first run on a stand-in top with the real ports,
the ten SRAMs under their real instance names and about 0.38 mm2 of logic,
through floorplan, power grid and global placement (``make -f flow/flow.mk
flow-global-place``).

1. Outline
==========

``initialize_floorplan`` of this OpenROAD (26Q2) takes a polygon for both the
die and the core, and the flow's ``DIE_AREA`` and ``CORE_AREA`` pass it
through unchanged. The outline script sets both from the netlist before the
floorplan step reads them. The results are as follows.

* Rows are made only inside the core polygon, and a hard placement blockage
  covers the notch.
* ``place_pin`` puts pins on the notch's south-facing edge, an inner edge of
  the die polygon.
* The power grid draws nothing over the notch.

A rectangular die with obstructions over the notch was therefore not needed.

2. Supply check
===============

The SRAM rings are fenced by the macro's own obstructions on met1 to met4, so
the grid cannot reach them. Their met4 stripes were made block pins of VPWR
and VGND, with a special wire over each. ``check_power_grid`` still counts
every ring as unconnected, because it takes no pin as a source on an island.
The check printed, for each SRAM:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VPWR at (49.380um, 51.320um) - (51.120um, 458.340um), layer: met4.
   [WARNING PSM-0039] Unconnected instance main_view/hist_memory2/macro/vccd1 at location (386.170um, 254.830um).
   [ERROR PSM-0069] Check connectivity failed on VPWR.

The grid step now reads the check's error file. An item passes only where it
lies inside an SRAM whose met4 ring stripes are all block pins of that net.
Every other item fails the step. With that rule the step passed with 40 ring
stripes as pins, and every standard cell and tap was connected.

3. Open points
==============

Sign-off's own grid check may judge the rings the same way, which the design
review foresaw. The layout picture of this run was not kept, since the
stand-in top is not part of the design.
