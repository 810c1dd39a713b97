..
   -----------------------------------------------------------------------------
   placement_first.rst : first placements, outline solve and legalization
   -----------------------------------------------------------------------------

=====================================================
Runs P1 to P3: first placements of the full netlist
=====================================================

These runs placed the first full netlist (75,275 cells, CIC_STAGES = 4) in
both revisions, with timing-driven global placement to an overflow of 0.10. Each found a fault in the flow, and the fix is in the flow
scripts now. Their figures are at CIC_STAGES = 4 and are superseded by run
P4.

1. Outline below 42% (P1)
=========================

With 40 um edge channels, the spine at its 65% floor and the cluster channels
at 60 um, the smallest outline already started at 39.3%, so growing the spine
could not reach 42%. The outline script now also narrows the channels where
macro pins face the core edge, from 40 um down to a floor of 20 um, in site
steps, and takes the widest that still gives 42% or more. The spine and the
north channel then fill up to 42%.

.. list-table:: Outline at CIC_STAGES = 4
   :header-rows: 1

   * - Run
     - Edge channel, um
     - Spine, um
     - Die, um
     - Start, base
     - Start, deep
   * - P1
     - 40.00
     - 237.10
     - 3002.42 x 1648.32
     - 39.29%
     - 42.42%
   * - P2
     - 24.82
     - 245.46
     - 2972.06 x 1629.28
     - 41.92%
     - 45.34%

2. Cells in the notch (P1, P2)
==============================

Global placement left 214 cells (base) and 344 (deep) with their centres in
the notch, some 300 um deep, and repair put buffers on the straight line
between a notch pin and its loads. The legalizer reaches 230 um across and
272 um up, so it failed:

.. code-block:: text

   [INFO DPL-0035]  place8084
   [ERROR DPL-0036] Detailed placement failed.

In P2 the deep revision failed on 19 such cells. ``notch.tcl`` now moves every
cell in the notch to the nearer notch edge, after global placement and before
every legalization.

3. Scan enable in the flow (P1, P2)
===================================

P1 gave scan_en an input delay, so its 8,500-load net was timed at 12 ns. At
the resized stage the worst setup slack was -7.36 ns, every failing endpoint
an SCE pin behind an 18.5 ns buffer tree. P2 bounded scan_en with a maximum
delay instead. That exception reaches every register behind the view clock
gates, and repair took 1,505 s in place of 230 s. Timing of the scan flops'
SCD pins does not depend on SCE in the sky130hd Liberty, so scan_en is now
held at 0 by case analysis in the flow as at sign-off, and the shift paths
keep their hold checks. With the scan enable out of the way, the resized
stage of P1 read +2.40 ns.

4. Partial blockages at legalization (P3)
=========================================

The legalizer takes a partial blockage for a hard one. The taps inside the
channel blockages then fail its row check:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (2726).
   [ERROR DPL-0033] detailed placement checks failed.

The blockages are made soft after global placement, and legalization then
passed with no violation. P3 reached a placed deep revision with a worst
setup slack of +0.49 ns at the slow corner.

5. Run time
===========

Repair after global placement spent most of its time estimating the
parasitics of the largest nets again after every buffer (a stack sample of
the deep run stopped in ``EstimateParasitics::updateParasitics`` under
``RepairDesign::repairNet``). The scan enable is now split into one buffered
net for each chain, of about 1,200 loads, and the same step then took 21 s
where it had taken 1,505 s.
