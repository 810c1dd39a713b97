# Sabugal-ZoomRaster

ZoomRaster is the spectrum and zoom-band density rasterizer of a spectrum-display
oscilloscope ASIC. Each record from the acquisition memory becomes two density
planes of 128 columns by 64 rows: one of the whole input band (main) and one of a
band around a programmable center (zoom). Each view has a mixer, a CIC and
halfband decimator, a damped sliding DFT of 256 bins, and a log-magnitude row
selector that feeds 8-bit saturating counters. It is a flat sky130hd block with
ten 512 x 32 SRAMs at 83.33 MHz, in an L-shaped outline, delivered in two
revisions (`base` and `deep`) from one netlist.

![Placed base revision](runs/zoomraster_base_placed.png)

*Base revision after placement (run P5). The SRAMs are grey, and blue shows the
density of standard cells. The notch is at the north-east corner.*

**The design is not signed off.** The first full pass (run R6) takes both
revisions from one netlist through the clock tree, routing and GDS. Its misses
stand in `signoff/pending`. The largest is the outline. The ten SRAMs block
met1 to met4 over 71% of the core, and no outline at the specified 42%
starting utilization could be routed (runs G1 and R1 to R5), so the channels
were widened and the base revision starts at 32.78%.

The RTL is frozen at commit 0bbb1b5. From there on an RTL change needs a reason
from a report, a review or a failing test, and is recorded in `runs/`.

## Targets and results

Each figure names the run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup of clk_core and pclk, ss_100C_1v60, placed with ideal clocks | within 5% of 12.0 ns (-0.60 ns) | base +1.710 ns, deep +0.073 ns | P5 |
| Hold at ss and ff | 0 or more after repair | base +0.063 ns, deep +0.058 ns before hold repair | P5 |
| Starting utilization | base 42%, deep at most 48% | base 32.78%, deep 35.21% | R6 |
| Cells | 38,000 planned, 76,000 ceiling | 66,720 synthesized at CIC_STAGES = 3 | S1 |
| Spectrum interval, both views at one R, 2R < 257 | at most 257 cycles | 257 | bench workload |
| Record port stalls, every enabled view 2R >= 257 | 0 | 0 | bench workload |
| Port budgets, uncertainty, derates, modes | as specified | sdc, constrained and exceptions pass | signoff --early on R6 base |
| Scan | 8 chains, 7 clk_core and 1 pclk | 8 chains of 235 to 1,083 flops shift their full length | P5 base, make scan-flush |
| Line and branch coverage | 90% | 99.5% and 98.7% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff mutants |
| West, east and south pins equal between revisions | identical | 75 identical, 91 notch pins moved in order | P5, make compare-pins |
| Global route on met1 to met4 | no overflow | base 2,081, deep 8,197, left to detailed routing | R6 |
| Clock insertion delay and skew, ss (project limits 2.5 ns, 0.40 ns) | | clk_core 6.906 ns, 1.394 ns over registers and SRAMs | R6 base, make clock-tree |
| Static IR drop | 3% per rail | not yet measured | |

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
