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

*Base revision after routing (run R6). The SRAMs are grey, and blue shows the
density of standard cells. The notch is at the north-east corner.*

**The design is not signed off.** The first full pass (run R6) took both
revisions from one netlist through the clock tree, routing and GDS, and
through a full `signoff run` each. Every miss stands in `signoff/pending` with
its figure. The second pass (runs R8 to R14) sized the spine at 45%, derated
met1 and met2 for global routing, joined the SRAM supply rings to the grid,
rebuilt the clock and reset trees, buffered the scan ports and scan enables,
repairs antennas on the global routes, and adds an ECO stage on the routed
layout. Detailed routing has not yet converged: with the spine at 45% it
routed, but global routing pushed wires over the SRAMs where the CICs of the
Q path had left the spine for the channels. The spine is now sized at 40% and
the channels held at 20%, which cut global-route overflow at placement from
7,265 to 1,196 units, and the base revision's router came down to 1,683
violations in eight rounds (`runs/routing_second_pass.rst`). The ten
SRAMs block met1 to met4 over 71% of the core, and no outline at the specified
42% starting utilization could be routed globally (runs G1 and R1 to R5), so
the base revision starts at 27.73%.

The RTL is frozen at commit 0bbb1b5. From there on an RTL change needs a reason
from a report, a review or a failing test, and is recorded in `runs/` (one so
far, `runs/rtl_log_row_quotient.rst`).

## Targets and results

Each figure names the run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, func, routed and extracted | 0 or more | base -2.031 ns, deep -9.735 ns (clock-gate enable) | R6, signoff |
| Hold at ss, tt and ff, both modes | 0 or more | base -2.114 ns, deep -2.576 ns (SRAM address pins) | R6, signoff |
| Starting utilization | base 42%, deep at most 48% | base 27.73%, deep 29.59% | R14 floorplan |
| Final utilization (cells over the core less macros) | | base 41.99%, deep 45.38% | R6, make utilization |
| Cells | 38,000 planned, 76,000 ceiling | 66,905 synthesized at CIC_STAGES = 3 | R6, signoff size |
| Spectrum interval, both views at one R, 2R < 257 | at most 257 cycles | 257 | bench workload |
| Record port stalls, every enabled view 2R >= 257 | 0 | 0 | bench workload |
| Port budgets, uncertainty, derates, modes | as specified | sdc, constrained and exceptions pass | R6, signoff |
| Scan | 8 chains, 7 clk_core and 1 pclk | 8 chains of 235 to 1,083 flops shift their full length | R6 base and deep, make scan-flush |
| No unknown control output after reset | | passes on the RTL and the routed base netlist | R6, make xcheck |
| Line and branch coverage | 90% | 99.5% and 98.7% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff mutants |
| Gate-level bench, synthesized and final netlists | pass | pass, both revisions | R6, signoff gatesim |
| Equivalence of the final netlist | proved | proved, both revisions | R6, signoff equiv |
| West, east and south pins equal between revisions | identical | 75 identical, 91 notch pins moved by -68.00 um in order | R6, make compare-pins |
| Routing on met1 to met4 | clean | base 21,365, deep 33,309 router violations after four rounds; base 1,683 after eight rounds on the present outline, still routing | R6, R14 |
| DRC, LVS | clean | base 5,214 DRC markers, LVS shorts and supply opens | R6, signoff |
| Clock insertion delay and skew, ss (project limits 2.5 ns, 0.40 ns) | | clk_core up to 10.10 ns, skew 3.645 ns (base, routed); 5.446 ns and 0.399 ns over registers and SRAM pins at the tree stage | R6 and R11, make clock-tree |
| Static IR drop | 3% per rail | VPWR 0.88%, VGND 0.77% on the R6 base layout with the ring stubs added by script | R6 layout, signoff ir |
| Die | | 3002.42 x 1778.88 um, L-shaped | R14 floorplan |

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
