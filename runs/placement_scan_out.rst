..
   -----------------------------------------------------------------------------
   placement_scan_out.rst : scan outputs with a second driver, and run P5
   -----------------------------------------------------------------------------

===============================================
Run P5: scan outputs driven twice after P4
===============================================

1. Failure
==========

The scan shift simulation (``make scan-flush``) on the placed base revision of
P4 traced all eight chains but saw only unknowns at every scan output:

.. code-block:: text

   chain  length  clock       inverted  mismatches
       0    1082  clk_core    no               540
       7     235  pclk        no               978
   SCAN FLUSH FAIL: scan_out differs from scan_in delayed by the chain length

The netlist written from the database drove each scan_out port twice: once
from the last flop of its chain, and once from the RTL's tie-low, which the
flow had buffered at the port before the chains were stitched.

.. code-block:: text

   sky130_fd_sc_hd__buf_4 _16_ (.A(net), .X(scan_out[0]));
   sky130_fd_sc_hd__conb_1 _16__1 (.LO(net));
   assign scan_out[0] = \scan_out[0]2177 ;

The stitching script removed the tie cell only when it drove the port
directly, so the buffer and its tie stayed on a net that kept the port's name.

2. Fix
======

``flow/scan_stitch.tcl`` now removes the whole cone of buffers and ties behind
each scan output once it drives nothing else. The flow's stages also became
content-driven: each stage depends on a stamp that holds the digest of its
inputs (RTL, settings, hooks), so a stage is redone when their content
changes and not when a fresh checkout dates them anew.

3. Result
=========

Both revisions were placed again from the same netlist (66,915 cells,
``make flow-place REVISION=base`` and ``REVISION=deep``). The scan shift now
passes, and every floorplan check, the pin comparison and the early
constraint check pass. The figures are given in the following table, timed at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold with ideal clocks
(``make flow-timing``).

.. list-table:: Run P5
   :header-rows: 1

   * - Item
     - base
     - deep
   * - Worst setup slack
     - +1.710 ns
     - +0.073 ns
   * - Total negative slack
     - 0
     - 0
   * - Worst hold slack, before hold repair
     - +0.063 ns
     - +0.058 ns
   * - Cells and cell area, taps and macros aside
     - 69,314, 573,462 um2
     - 69,407, 574,360 um2
   * - Scan shift, mismatches over eight chains
     - 0
     - not run
   * - Floorplan check (``make flow-check``)
     - pass
     - pass

The pin comparison found the 75 west, east and south pins identical and the
91 notch pins moved down by 65.28 um in their order. Not run on this
placement: the scan shift of the deep revision, clock tree synthesis and
routing.
