..
   -----------------------------------------------------------------------------
   full_pass_third.rst : ECO of both revisions and their sign-off
   -----------------------------------------------------------------------------

==================================================================
Run R17: ECO of both revisions from R15's routes, sign-off of both
==================================================================

Run R17 takes both revisions from run R15's detailed routes through the ECO
stage, GDS and a full ``signoff run`` each. The netlist, placement, clock tree
and routes are R15's. Only the ECO stage changed: in R15 the deep revision's
ECO stopped in its route with DRT-1231, so that revision had no final layout.
Both revisions ran side by side on seven threads each
(``make -f flow/flow.mk flow-final``, with 5_route.odb taken as built).

1. The ECO's route
==================

In R15 the pin that lost its access point was the input of a clock inverter
(clkload43, on clknet_5_14_0_zoom_clock) that the ECO had not touched, with a
new wire buffer placed in the row directly above it. The ECO is now split in
two stages:

- ``flow/eco.tcl`` repairs, legalizes, and destroys the wires of the touched
  nets and of the clock nets of every cell beside a touched one (same row, and
  the rows above and below over the same span), then routes them globally and
  writes ``5_4_eco_groute.odb``.
- ``flow/eco_route.tcl`` routes in detail, fills and writes the closing
  reports. If it stops with DRT-1231, ``flow/flow.mk`` lists the pin, and the
  next attempt routes that pin's net anew, up to four attempts.

Neither revision needed a second attempt. The following table gives the ECO
of each revision.

.. list-table:: ECO stage (run R17)
   :header-rows: 1

   * - Item
     - base
     - deep
   * - Slew and capacitance violations found, cells resized, buffers
     - 1,119 and 36, 975, 72
     - 1,196 and 23, 1,093, 53
   * - Hold endpoints, hold buffers
     - 40, 40
     - 67, 76
   * - Touched cells, clock nets beside them, nets routed again
     - 1,095, 268, 3,424
     - 1,240, 302, 3,825
   * - Router violations before the ECO (R15, after 21 rounds)
     - 432
     - 1,270
   * - Router violations after the ECO's 13 rounds
     - 580
     - 1,884
   * - Nets over the antenna rule after the ECO
     - 108
     - 127

The ECO's rounds were:

.. code-block:: text

   base  21,831  7,022  6,019  2,401  1,424  1,139  1,008  930  913  897  769  690  580
   deep  28,652 10,469  9,070  5,013  3,677  3,183  2,832  2,652  2,477  2,367  2,155  1,983  1,884

The closing timing report now reads the extracted parasitics for each corner
(``read_spef -corner``). It gives -9.19 ns for the main view's clock-gate
enable at the slow corner, against sign-off's -10.267 ns, and +2.49 ns as the
worst setup slack at the fast corner. Why R15's report held two figures for
the enable after the ECO (-3.92 and -9.18 ns) was not found.

2. Sign-off
===========

``signoff run signoff/zoomraster.toml -D variant=base`` and ``-D variant=deep``
(``-j 7``, ``--record``) gave the following figures. The deep revision passed
the clocks check, so the pending row of that check was narrowed to the base
revision (``zoomraster-base:clocks``), and both runs were repeated with the
final pending list (``--out`` build/signoff/zoomraster-REVISION-final).

.. list-table:: Sign-off of both revisions (run R17)
   :header-rows: 1

   * - Check
     - base
     - deep
   * - Setup, func, ss / tt / ff
     - -10.267 / +0.025 / +2.502 ns (21 endpoints at ss)
     - -17.234 / -3.531 / +2.612 ns (98 endpoints at ss, 1 at tt)
   * - Setup, shift, ss / tt / ff
     - +16.893 / +17.437 / +17.662 ns
     - +9.926 / +17.505 / +17.772 ns
   * - Hold, func and shift, ss / tt / ff
     - +0.223 / +0.024 / -0.008 ns (one endpoint at ff)
     - +0.329 / +0.119 / +0.033 ns
   * - Recovery, func, ss
     - -1.457 ns (4 endpoints)
     - +2.417 ns
   * - Routing (sign-off's checker)
     - 561 violations, 61 shorts between nets, 0 open nets
     - 1,941 violations, 232 shorts between nets, 0 open nets
   * - Antennas
     - 108 nets
     - 127 nets
   * - DRC (the kit's deck)
     - 718 markers (m2.2 399, m1.2 232, m4.2 54)
     - 1,938 markers (m1.2 1,190, m2.2 551, m4.2 61)
   * - LVS
     - 9 shorts, one joining VPWR and VGND through a signal net; 2,296 wire
       contacts at the SRAMs' inner met1; 0 opens
     - 18 shorts, one joining VPWR and VGND through a signal net; 7,888 wire
       contacts at the SRAMs' inner met1; 0 opens
   * - Static IR drop, VPWR / VGND
     - 0.82% / 0.89% (limit 3%)
     - 0.82% / 0.89%
   * - Port-register skew of clk_core at ss, clock-pin slew at tt
     - 0.744 ns (limit 0.5), 204.2 ps on 8 pins (limit 150)
     - 0.248 ns, 131.1 ps (both pass)
   * - Electrical at ss: pins over the slew limit, over the capacitance limit
     - 2,863 (up to 11.27 ns), 53 (up to 919 fF)
     - 3,140 (up to 13.43 ns), 34 (up to 786 fF)
   * - Die, final utilization (``make utilization``)
     - 3002.42 x 1778.88 um, 36.57%
     - 3002.42 x 1778.88 um, 39.14%
   * - Power on the workload, tt
     - 195.8 mW
     - 196.1 mW
   * - Verdict, with the pending list of run R17
     - SIGNOFF OPEN, 23 checks passed
     - SIGNOFF OPEN, 24 checks passed

The project's own checks (``make signoff-own-base`` and
``make signoff-own-deep``) and the hand-off views (``make handoff``) gave:

.. list-table:: Own checks and hand-off (run R17)
   :header-rows: 1

   * - Check
     - base
     - deep
   * - clk_core insertion delay and skew at ss, registers and SRAM pins
     - 1.738 to 6.336 ns, 1.221 ns
     - 2.149 to 6.515 ns, 0.937 ns
   * - Scan flush of the final netlist
     - 8 chains, 7,812 flops, 2,182 shift cycles, pass
     - the same, pass
   * - Four-state check of the final netlist (``make xcheck``)
     - no unknown control output in 1,000 cycles after reset
     - the same
   * - Hand-off views and their checks
     - written, pass
     - written, pass

``make compare-pins`` on both final layouts found the 75 west, east and south
pins identical, and the 91 notch pins in the same order and layer, moved by
-73.44 um.

3. What failed or was not run
=============================

- Setup at ss misses in both revisions on the main view's clock-gate enable,
  as in R15. The RTL change of run S3 (``runs/rtl_view_busy_register.rst``)
  addresses it, and R17's netlist predates that change.
- The ECO's route leaves more violations than the flow's detailed route left
  (580 against 432, and 1,884 against 1,270), because it routes 3,400 to
  3,800 nets again in 13 rounds.
- ``make signoff`` from a clean checkout, which rebuilds both revisions from
  synthesis, was not run end to end. R17 reused R15's routed databases.
