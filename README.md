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

*Base revision after routing and the ECO (run R15). The SRAMs are grey, and
blue shows the density of standard cells. The notch is at the north-east
corner.*

**The design is not signed off.** Run R15 took the base revision of the
present outline through the clock tree, routing, the ECO stage and GDS, and
through a full `signoff run` (`runs/full_pass_second.rst`). Its verdict is
SIGNOFF OPEN, with 22 checks passed and every miss on `signoff/pending` with
its figure. It routed to 591 violations and 816 DRC markers, with setup
missed only on the main view's clock-gate enable and VPWR and VGND each in
one piece. The deep revision, from the same netlist and scripts, routed to
1,270 router violations, but its ECO stopped on a pin without access
(DRT-1231), so its last full sign-off is still that of run R6.
The ten SRAMs block met1 to met4 over 71% of the core, and no outline at the
specified 42% starting utilization could be routed globally (runs G1 and R1
to R5), so the base revision starts at 27.73%.

The RTL is frozen at commit 0bbb1b5. From there on an RTL change needs a reason
from a report, a review or a failing test, and is recorded in `runs/` (one so
far, `runs/rtl_log_row_quotient.rst`).

## Targets and results

Each figure names the run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, routed and extracted | 0 or more | base ss -10.271 ns (main view clock-gate enable, 21 endpoints), tt +0.032 ns, ff +2.511 ns; deep ss -9.735 ns | R15 base, R6 deep, signoff |
| Setup, shift | 0 or more | base ss +16.889 ns | R15, signoff |
| Hold at ss, tt and ff, both modes | 0 or more | base +0.208 / +0.017 / -0.011 ns; deep down to -2.576 ns | R15 base, R6 deep, signoff |
| Recovery at ss | 0 or more | base -1.501 ns (core reset synchronizer) | R15, signoff |
| Starting utilization | base 42%, deep at most 48% | base 27.73%, deep 29.59% | R14 floorplan |
| Final utilization (cells over the core less macros) | at most 70% | base 36.57% | R15, make utilization |
| Cells | 38,000 planned, 76,000 ceiling | 66,948 synthesized, 76,820 placed with taps, tree and repair | R15, signoff size |
| Spectrum interval, both views at one R, 2R < 257 | at most 257 cycles | 257 | bench workload |
| Record port stalls, every enabled view 2R >= 257 | 0 | 0 | bench workload |
| Port budgets, uncertainty, derates, modes | as specified | sdc, constrained and exceptions pass | R15, signoff |
| Scan | 8 chains, 7 clk_core and 1 pclk | 8 chains of 235 to 1,083 flops shift their full length | R15 base, make scan-flush |
| No unknown control output after reset | | passes on the RTL and the final base netlist | R15, make xcheck |
| Line and branch coverage | 90% | 99.5% and 98.7% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff mutants |
| Gate-level bench, synthesized and final netlists | pass | pass | R15 base, signoff gatesim |
| Equivalence of the final netlist | proved | proved | R15 base, signoff equiv and rtl |
| West, east and south pins equal between revisions | identical | 75 identical, 91 notch pins moved by -73.44 um in order | R15 (deep at 5_route), make compare-pins |
| Routing on met1 to met4 | clean | base 591 violations; deep 1,270 after the router, no final layout | R15, signoff routing |
| DRC, LVS | clean | base 816 DRC markers, 5 shorts and 2,415 wire contacts at SRAM edges | R15, signoff |
| Antennas | clean | base 110 nets over the rule, on nets that the ECO rerouted | R15, signoff |
| Clock insertion delay and skew, ss (project limits 2.5 ns, 0.40 ns) | | base clk_core 1.734 to 6.326 ns, skew 1.218 ns over registers and SRAM pins (routed); 5.161 ns and 0.447 ns at the tree stage | R15 and R14, make clock-tree |
| Port-register skew, clock-pin slew | 0.5 ns, 150 ps | base 0.740 ns at ss, 202.8 ps at tt on 8 pins | R15, signoff clocks |
| Static IR drop | 3% per rail | base VPWR 0.82%, VGND 0.89% | R15, signoff ir |
| Die | | 3002.42 x 1778.88 um, L-shaped | R15 |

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
three corners, netlist, SPEF, SDC and pin list). It takes hours and runs
outside CI. Single stages: `make -f flow/flow.mk flow-place|flow-cts|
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
| constraints/ | SDC of the functional and scan shift modes |
| flow/ | OpenROAD-flow-scripts settings and hooks |
| scripts/ | table generators and the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, verification plan, design review |
| runs/ | run table, run records and layout pictures |
