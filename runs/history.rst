..
   -----------------------------------------------------------------------------
   history.rst : the full passes and probes before run R25, in order
   -----------------------------------------------------------------------------

=========================
Runs R17 to R24 in short
=========================

Each paragraph names its record in ``runs/``. These were the README's
status paragraphs while each run was the latest.

Run R17 took both revisions of the present
outline from the same netlist through the clock tree, routing, the ECO stage
and GDS, and through a full ``signoff run`` each (``runs/full_pass_third.rst``,
after ``runs/full_pass_second.rst`` for the stages up to routing). Both
verdicts are SIGNOFF OPEN, with every miss on ``signoff/pending`` with its
figure. The base revision routed to 561 violations and 718 DRC markers, the
deep one to 1,941 and 1,938. Both miss setup at the slow corner only on the
main view's clock-gate enable, and both have a routing short that joins VPWR
and VGND through a signal net. The ten SRAMs block met1 to met4 over 71% of
the core, and no outline at the specified 42% starting utilization could be
routed globally (runs G1, R1 to R5 and P6 to P13), so the base revision
starts at 27.58%.

The RTL is frozen at commit 0bbb1b5. From there on an RTL change needs a reason
from a report, a review or a failing test, and is recorded in ``runs/``: the
log_row quotient (``runs/rtl_log_row_quotient.rst``), the registered busy
level of the view clock enables (``runs/rtl_view_busy_register.rst``, run S3,
from R15's setup miss), and the droop correction by bin and CIC rate class
(``runs/rtl_droop_rate.rst``, run S4, from design review case S6, which found
the band edges 2.81 dB high at R = 1). R17's layouts predate run S3, and no
layout yet contains run S4.

Run R18 builds both revisions on the changed RTL, with the flow's constraints
leaving the scan controls free (``constraints/flow.sdc``) and reset tree leaves
bounded in span (``runs/full_pass_fourth.rst``). The base revision went on
through routing, the ECO and a full ``signoff run``: setup at ss -2.313 ns, 193
routing violations, 60 DRC markers and 2 LVS shorts, against R17's -10.267
ns, 561, 718 and 9. R18's deep revision has not reached sign-off, so the
table below and ``signoff/pending`` still give R17, the last pass with both
revisions signed off.

The outline was tried again at the specified 42%, with three floorplans that
differ in arrangement, each with every unit held in one logic band and
channels sized from a count of the nets between the bands
(``flow/floorplans.tcl``, ``runs/floorplan_bands.rst``, runs P6 to P13). All three
meet the die goal of 4,710,000 um2, and none routes: global routing left
360,653, 330,722 and 62,026 units of overflow. The flow now repairs slew,
capacitance and timing on the global routes at both corners, gives the scan
controls the shift mode's budget, ends each scan chain next to its pins and
places the port registers beside theirs, repairs antennas after every route,
and stops when global routing leaves any overflow, so that detailed routing
only starts from a clean global route. On the spine outline of R18 (27.58%),
run R20 stopped there, with 1,328 units of overflow on the base revision and
8,679 on the deep one, most of it on routes across the SRAMs between the bands
and in the gcell row above each macro's top edge. With that row held clear
the base revision left 1,120 and the deep one 3,177 (runs P14 and R21,
``runs/global_route_repair.rst``).

With the macro tops on the gcell grid and every met3 and met4 track given to
global routing, ``make signoff`` from a clean checkout (run R23,
``runs/full_pass_fifth.rst``) took both revisions through the tree and the
global route without overflow (die 3002.42 x 1784.32 um, starting at 27.64%
and 29.48%), with setup at ss of -0.035 ns (base) and -0.312 ns (deep) after
the repair on the global routes and the antenna diodes. Detailed routing
then converged slowly, on met1 shorts among the zoom view's transform and
mixer cells and at the SRAMs' top edges on met4: the base revision ended
round 20 at 282 violations after 4 h 20 min, its antenna rounds then placed
358 diodes and routed again from 6,239, and the deep one was stopped after
round 8 at 5,047, so R23 has no sign-off yet. With the met1 and met2 adjustments back at 0.45 and 0.35,
global routing still left no overflow and the router's first nine rounds
left 6 to 37% fewer violations (probe P17, base revision; the deep one also
routed globally without overflow), and the flow now keeps those adjustments. A clock trunk along the spine with the view gates copied by
region (``CLOCK_TRUNK = 1``, ``runs/clock_tree_floorplan.rst``) lowered the
latest clk_core arrival at ss from 5.517 to 4.495 ns at the global route
(run C8), but it has not been routed and is off by default.

Run R24 (``runs/full_pass_sixth.rst``, ``make signoff RECORD=1`` on a fresh
clone of 494d9e7) stops the met4 straps 5 um short of each SRAM's top and
bottom edge, where R23's router had left 134 met4 faults between the SRAM
pins' nets and the straps, and leaves the antenna repair after detailed
routing to the ECO. The base revision's detailed routing ended round 20 at
16 violations (R23: 282), all on met1 and met2 among the zoom view's mixer
and transform cells, after 3 h 20 min (R23: 4 h 20 min); the deep
revision's ended at 152 (none on met4) after 5 h 28 min. The base ECO found 91
nets over the antenna rule and placed 279 diodes, and on the extracted
routes found no setup miss, 22 hold endpoints and 365 slew violations
(632 cells touched, 1,313 nets routed again), but its detailed route of
those nets began again at 53,705 violations, as many as a first route, so
R24 has no final layout yet. Probe P19 ran ``signoff run`` on the base
revision's route without the ECO: the routing and LVS checks find only the
router's 16 faults (6 of them LVS shorts), with no met4 fault and no wire
contact at an SRAM edge; IR drop, the grid, equivalence and the other
structural checks pass; setup at ss misses by 1.064 ns in the zoom
transform, 2,752 pins exceed the slew limit at ss, 91 nets break the
antenna rule and the port-register skew at ss is 0.973 ns, all of which
the ECO should repair. Probe P18 repairs slew, capacitance and timing once more after the
antenna diodes of the global route (base: setup at ss from -0.523 to
+0.077 ns, slew violations from 859 to 168, no net over the antenna rule),
and the flow keeps that repair from commit 479fb79 on, after R24.
