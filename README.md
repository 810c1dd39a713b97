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

**The design is not signed off.** The last `signoff run` of both
revisions on a final layout is run R17's (`runs/full_pass_third.rst`): SIGNOFF
OPEN for both, with every miss on `signoff/pending` with its figure, and the
table below gives its figures where no later run measured one. Run R25
(`runs/full_pass_seventh.rst`) builds both revisions again from a clean
checkout of 6ed488b; its figures replace R17's as its stages end. The runs
from R17 to R24 are summed up in `runs/history.rst`.

What stands open, each with its figure in the table and in
`signoff/pending`:

- The starting utilization and the die: the ten SRAMs block met1 to met4
  over 71% of the core, and no outline at the specified 42% routed globally
  (runs P6 to P13), so the spine outline starts at 27.64% (base) and 29.48%
  (deep), on a die of 5,357,278 um2 against the goal of 4,710,000 um2.
- The clock tree: clk_core's insertion delay at ss is about 6.4 ns against
  the project's 2.5 ns, and its skew on the global routes 1.15 ns against
  0.40 ns. Probe P20 balances the leaf groups again on the global routes
  (0.40 ns); that step and the tables' padding of probe P21 are on the branch
  `next-run` for the next full pass.
- Routing, DRC, LVS and antennas of a final layout, and the timing and
  electrical checks on its extracted parasitics, until R25 reaches
  sign-off.

The RTL is frozen at commit 0bbb1b5; its three later changes are recorded
in `runs/` (`rtl_log_row_quotient.rst`, `rtl_view_busy_register.rst`,
`rtl_droop_rate.rst`).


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
