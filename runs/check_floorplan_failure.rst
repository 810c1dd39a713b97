..
   -----------------------------------------------------------------------------
   check_floorplan_failure.rst : floorplan check run on a damaged database
   -----------------------------------------------------------------------------

===============================================
Run C1: floorplan check on a damaged database
===============================================

The floorplan check (``scripts/check_floorplan.tcl``) was run once on a copy
of the base revision's globally placed database with three faults put in by
hand:

* zoom_view.hist_memory1 turned to R90 and left PLACED,
* the pin of rec_tvalid moved to met2 on the south edge,
* the scan input of one flop in main_view.cic_i disconnected.

The command was ``make -f flow/flow.mk flow-check REVISION=base
STAGE=3_3_place_gp RESULTS=build/flow/bad``, and it exited with status 2. The
failing lines were:

.. code-block:: text

   FAIL macro slots and orientation   10 SRAMs: zoom_view/hist_memory1/macro off its slot; zoom_view/hist_memory1/macro is R90, not R180; zoom_view/hist_memory1/macro is PLACED; zoom_view/hist_memory1/macro outside the core
   FAIL pin sides and layers          166 ports: rec_tvalid south met2, not west met3
   FAIL supplies connected            4 grid faults (VPWR: Unconnected shape, net:VPWR at (2259.6800, 513.6200) - (2261.4200, 920.6400)), 0 supply pins on no net
   FAIL constrained endpoints         check_setup found faults (listed above)
   FAIL eight scan chains             lengths 1036/229/1037/1036/1037/1037/1037/235, 6684 of 7492 scan flops chained, 0 plain flops, 7494 scan enables: chain 1 does not reach scan_out[1]
   check_floorplan: 5 checks failed

Each fault was found, and the turned macro also failed the supply check,
because its ring stripes no longer lie under the block pins made for it. The
same check on the undamaged database passed every item.
