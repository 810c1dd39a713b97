# Sabugal-ZoomRaster

ZoomRaster is the spectrum and zoom-band density rasterizer of a spectrum-display
oscilloscope ASIC. Each record from the acquisition memory becomes two density
planes of 128 columns by 64 rows: one of the whole input band (main) and one of a
band around a programmable center (zoom). Each view has a mixer, a CIC and
halfband decimator, a damped sliding DFT of 256 bins, and a log-magnitude row
selector that feeds 8-bit saturating counters. It is a flat sky130hd block with
ten 512 x 32 SRAMs at 83.33 MHz, in an L-shaped outline, delivered in two
revisions (`base` and `deep`) from one netlist.

![Routed base revision](runs/zoomraster_base_routed.png)

*Base revision after routing and the ECO (run R17). The SRAMs are grey, and
blue shows the density of standard cells. The notch is at the north-east
corner. `runs/zoomraster_deep_routed.png` shows the deep revision.*

**The design is not signed off.** Run R17 took both revisions of the present
outline from the same netlist through the clock tree, routing, the ECO stage
and GDS, and through a full `signoff run` each (`runs/full_pass_third.rst`,
after `runs/full_pass_second.rst` for the stages up to routing). Both
verdicts are SIGNOFF OPEN, with every miss on `signoff/pending` with its
figure. The base revision routed to 561 violations and 718 DRC markers, the
deep one to 1,941 and 1,938. Both miss setup at the slow corner only on the
main view's clock-gate enable, and both have a routing short that joins VPWR
and VGND through a signal net. The ten SRAMs block met1 to met4 over 71% of
the core, and no outline at the specified 42% starting utilization could be
routed globally (runs G1, R1 to R5 and P6 to P13), so the base revision
starts at 27.58%.

The RTL is frozen at commit 0bbb1b5. From there on an RTL change needs a reason
from a report, a review or a failing test, and is recorded in `runs/`: the
log_row quotient (`runs/rtl_log_row_quotient.rst`), the registered busy
level of the view clock enables (`runs/rtl_view_busy_register.rst`, run S3,
from R15's setup miss), and the droop correction by bin and CIC rate class
(`runs/rtl_droop_rate.rst`, run S4, from design review case S6, which found
the band edges 2.81 dB high at R = 1). R17's layouts predate run S3, and no
layout yet contains run S4.

Run R18 builds both revisions on the changed RTL, with the flow's constraints
leaving the scan controls free (`constraints/flow.sdc`) and reset tree leaves
bounded in span (`runs/full_pass_fourth.rst`). The base revision went on
through routing, the ECO and a full `signoff run`: setup at ss -2.313 ns, 193
routing violations, 60 DRC markers and 2 LVS shorts, against R17's -10.267
ns, 561, 718 and 9. R18's deep revision has not reached sign-off, so the
table below and `signoff/pending` still give R17, the last pass with both
revisions signed off.

The outline was tried again at the specified 42%, with three floorplans that
differ in arrangement, each with every unit held in one logic band and
channels sized from a count of the nets between the bands
(`flow/floorplans.tcl`, `runs/floorplan_bands.rst`, runs P6 to P13). All three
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
`runs/global_route_repair.rst`).

With the macro tops on the gcell grid and every met3 and met4 track given to
global routing, `make signoff` from a clean checkout (run R23,
`runs/full_pass_fifth.rst`) took both revisions through the tree and the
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
region (`CLOCK_TRUNK = 1`, `runs/clock_tree_floorplan.rst`) lowered the
latest clk_core arrival at ss from 5.517 to 4.495 ns at the global route
(run C8), but it has not been routed and is off by default.

Run R24 (`runs/full_pass_sixth.rst`, `make signoff RECORD=1` on a fresh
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
R24 has no final layout yet. Probe P19 ran `signoff run` on the base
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

## Targets and results

Each figure names the run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, routed and extracted | 0 or more | base ss -10.267 ns (main view clock-gate enable, 21 endpoints), tt +0.025 ns, ff +2.502 ns; deep ss -17.234 ns (98 endpoints), tt -3.531 ns, ff +2.612 ns | R17, signoff |
| Setup, shift | 0 or more | base ss +16.893 ns, deep ss +9.926 ns | R17, signoff |
| Hold at ss, tt and ff, both modes | 0 or more | base +0.223 / +0.024 / -0.008 ns; deep +0.329 / +0.119 / +0.033 ns | R17, signoff |
| Recovery at ss | 0 or more | base -1.457 ns (core reset leaf net); deep +2.417 ns | R17, signoff |
| Starting utilization | base 42%, deep at most 48% | base 27.64%, deep 29.48%; three floorplans at 42% left 360,653, 330,722 and 62,026 units of global-route overflow | R23 floorplan; P6, P7, P13 |
| Final utilization (cells over the core less macros) | at most 70% | base 36.57%, deep 39.14% | R17, make utilization |
| Cells | 38,000 planned, 76,000 ceiling | 66,948 synthesized, 76,820 (base) and 76,140 (deep) placed with taps, tree and repair | R17, signoff size |
| Spectrum interval, both views at one R, 2R < 257 | at most 257 cycles | 257 | bench workload |
| Record port stalls, every enabled view 2R >= 257 | 0 | 0 | bench workload |
| Port budgets, uncertainty, derates, modes | as specified | sdc, constrained and exceptions pass | R17, signoff |
| Scan | 8 chains, 7 clk_core and 1 pclk | 8 chains, 7,812 flops, shift their full length in both final netlists | R17, make scan-flush |
| No unknown control output after reset | | passes on the RTL and both final netlists | R17, make xcheck |
| Line and branch coverage | 90% | 99.5% and 98.7% | R17, signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (R17); 28 of 30, 20 of 20 on the RTL of runs S3 and S4 | signoff mutants |
| Gate-level bench, synthesized and final netlists | pass | pass | R17, signoff gatesim |
| Equivalence of the final netlist | proved | proved for both revisions | R17, signoff equiv and rtl |
| West, east and south pins equal between revisions | identical | 75 identical, 91 notch pins moved by -73.44 um in order | R17, make compare-pins |
| Routing on met1 to met4 | clean | base 561 violations, deep 1,941; 0 open nets | R17, signoff routing |
| DRC, LVS | clean | base 718 DRC markers, 9 shorts (one joins VPWR and VGND), 2,296 wire contacts at SRAM edges; deep 1,938, 18 shorts (one joins VPWR and VGND), 7,888 | R17, signoff |
| Antennas | clean | base 108 nets, deep 127, on nets that the ECO rerouted | R17, signoff |
| Clock insertion delay and skew, ss (project limits 2.5 ns, 0.40 ns) | | clk_core base 1.738 to 6.336 ns, skew 1.221 ns; deep 2.149 to 6.515 ns, skew 0.937 ns, over registers and SRAM pins | R17, make clock-tree |
| Port-register skew, clock-pin slew | 0.5 ns, 150 ps | base 0.744 ns at ss, 204.2 ps at tt on 8 pins; deep 0.248 ns, 131.1 ps | R17, signoff clocks |
| Static IR drop | 3% per rail | VPWR 0.82%, VGND 0.89% in both | R17, signoff ir |
| Die bounding box | at most 4,710,000 um2 | 3002.42 x 1784.32 um, 5,357,278 um2 (R17: 3002.42 x 1778.88 um) | R23 floorplan |
| Global-route overflow after the tree and repair | 0 | 0 in both revisions | R23 |

## Tools

The project needs the machine's `signoff` command, which is the sign-off. It
also needs OpenROAD-flow-scripts with OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, SymbiYosys with Z3, and Python 3.11. Where `signoff` cannot
judge an item, the item stays open in `signoff/pending` with a reason that
starts with `tool:`, and the project's smallest own check stands in.

## Test

    make ci

`.ci/run` calls this command. It runs the model's tests, compares the cases and
ROM tables with their generators, runs the bank proof, runs `signoff` on the
function checks (lock, design, bench, coverage, mutants), synthesizes and
globally places the base revision with the floorplan check, runs the four-state
reset check, and runs `signoff --early` on the placed database.

`make signoff` builds both revisions from the netlist to GDS, runs `signoff`
on each, runs the own checks on the final layouts (scan shift, four-state
reset check, utilization, clock tree, pin comparison) and writes the hand-off
views (`make handoff REVISION=base|deep`: GDS, LEF abstract, Liberty models of
three corners checked against flat timing, netlist, SPEF, stand-alone SDC and
pin list, then `make handoff-compare` on the two pin lists). It takes hours
and runs outside CI. `make handoff-faults` shows the LEF read-back, the model
check, the pin comparison and the SDC check failing on planted faults, and
`make handoff-commit` copies the final views into `handoff/`
(`doc/integration.rst`). Single stages: `make -f flow/flow.mk flow-place|flow-cts|
flow-global-route|flow-route|flow-final REVISION=base|deep`, and
`make flow-check` holds a placed database to the floorplan and scan targets.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbench and a quiet SRAM model |
| model/ | bit-exact Python reference model and its tests |
| tests/ | case generator and the generated cases |
| formal/ | SBY proof of the histogram bank |
| constraints/ | SDC of the functional and scan shift modes, and the flow's constraints |
| flow/ | OpenROAD-flow-scripts settings and hooks |
| scripts/ | table generators and the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, verification plan, design review, integration notes |
| handoff/ | committed hand-off views, written by `make handoff-commit` |
| runs/ | run table, run records and layout pictures |
