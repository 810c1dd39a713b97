# Sabugal-ZoomRaster

ZoomRaster is the spectrum and zoom-band density rasterizer of a spectrum-display
oscilloscope ASIC. Each record from the acquisition memory becomes two density
planes of 128 columns by 64 rows: one of the whole input band (main) and one of a
band around a programmable center (zoom). Each view has a mixer, a CIC and
halfband decimator, a damped sliding DFT of 256 bins, and a log-magnitude row
selector that feeds 8-bit saturating counters. It is a flat sky130hd block with
ten 512 x 32 SRAMs at 83.33 MHz, in an L-shaped outline, delivered in two
revisions (`base` and `deep`) from one netlist.

![Final base revision](runs/zoomraster_base_r29_final.png)

*Base revision, final layout of run R29 (flow and RTL of commit e13d383).
The SRAMs are grey, and blue shows the density of standard cells. The notch
is at the north-east corner.*

## Status

**The design is not signed off.** Each item below that sign-off does not
pass stands in `signoff/pending` with the figure of the run named.

- **Base revision.** The newest layout through sign-off is run R29's
  (`runs/full_pass_eleventh.rst`), built from the present RTL with the flow
  of commit e13d383. It gave **SIGNOFF FAIL** with 21 checks passed: setup
  and hold are met in both modes at every corner (+0.805 / +0.056 ns), and
  routing, DRC, LVS and the port-register skew are clean. It misses
  clock-pin slew at tt (470.07 ps against 150 ps on 47 of 7,790 pins, on
  clock leaves up to 1,036 um long) and slew (61 pins over 0.75 ns at ss and
  21 at tt). Its other failures were pending rows of R27 that R29 no longer
  needed; they have been removed, and sign-off has not been run again since.
- **Deep revision.** No deep layout of the present RTL has reached
  sign-off. The newest deep sign-off is run R27's (`runs/full_pass_ninth.rst`),
  of the RTL before the register domain's mend (commit e13d383): **SIGNOFF
  FAIL**, with 13 router violations and 4 LVS shorts in the zoom view's sine
  table and transform, setup at ss -0.568 ns on the record port's path to
  rec_tready, 54 pins over the slew limit at ss, port-register skew of
  0.675 ns and clock-pin slew of 229.31 ps at tt.
- **Last finished layouts.** Base: run R29, flow of commit e13d383, the
  present RTL (signed off as above). Deep: run R28
  (`runs/full_pass_tenth.rst`), flow of commit 93f8fa8, the RTL before the
  register domain's mend: a final layout with no router violation, never
  taken through sign-off.
- **Run R33** (`runs/full_pass_fourteenth.rst`) built both revisions from
  the present RTL with the flow of commit 2238a8b (clock leaves split before
  the upper levels are rebuilt, buffers at the SRAM inputs that break the
  antenna rule, ECO repeaters on long routes over the slew limit) as far as
  the antenna rounds of the first ECO round. Its databases were lost with
  the machine that held them; it has no final layout and no verdict.
- **Run R34** (`runs/full_pass_fifteenth.rst`) built both revisions again
  from an empty build folder at commit e6f99c3, whose flow is R33's, and
  repeated R33's figures as far as the first ECO round. Its databases were
  lost as R33's were; it has no final layout and no verdict.
- **Run R35** (`runs/full_pass_sixteenth.rst`) builds the base revision
  again from an empty build folder at commit a4deb95, with the ECO of
  commit e3f968b, whose antenna rounds repair without a ratio margin (the
  margin of 30% had taken the wires off every net within 30% of the rule,
  probes P35 and P36). Its detailed route repeats R34's (10 violations).
  The deep revision was not built in R35: its detailed route alone took
  5 h 15 min in R34.
  When this was written its base revision was in the first antenna round
  of its first ECO round (ECO route 5 violations, 6 nets over the antenna
  rule, whose route began again at 695 violations against R33's 1,747);
  it had no final layout and no verdict.
- **Both revisions from one netlist.** A deep layout of the present RTL
  must still be built, from the netlist of the same commit (R35's has the
  SHA-256 digest given in its record), and both revisions taken through
  sign-off.

Open beyond those:

- clk_core's insertion delay at ss (2.238 to 8.265 ns) and skew (1.998 ns)
  against the project's 2.5 ns and 0.40 ns (R29 base, `make clock-tree`).
  The clock-pin slew and the deep revision's port-register skew follow from
  the tree.
- The starting utilization and the die: the ten SRAMs block met1 to met4
  over 71% of the core, and no outline at the specified 42% routed globally
  (runs P6 to P13), so the spine outline starts at 27.64% (base) and 29.48%
  (deep), on a die of 5,357,278 um2 against the goal of 4,710,000 um2.
- The cell count: 64,890 logic cells against sign-off's bar of 57,000 (R29
  synthesis).
- Most of the router's faults gather in band 2's densest squares: in R33's
  deep revision, 40 um squares reach 97% of cell area where the band
  averages 61%, mostly from the cells that the tree and global-route
  stages insert beside the pins they serve; 64 of the detailed route's 106
  violations lie in such squares (probe P33).
- The hand-off views in `handoff/` and release 1.0, which wait for both
  revisions from one build.

Every run has a record in `runs/` (runs R17 to R24 are summed up in
`runs/history.rst`); `runs/runs.csv` gives each run's stage figures, and
`runs/signoff.csv` the figures of the last sign-off run that recorded them
(base R29, deep R17).

The RTL is frozen at commit 0bbb1b5. Its later changes are recorded in
`runs/`: `rtl_log_row_quotient.rst`, `rtl_view_busy_register.rst`,
`rtl_droop_rate.rst`, and the register domain's mend of commit e13d383
(the command code kept through presetn, a setting write held at the fetch
answer's edge, no APB transfer completed in reset) in
`runs/full_pass_eleventh.rst`.


## Targets and results

Each figure names the run that made it (records in `runs/`). Base figures
are from run R29's sign-off unless another run is named; deep figures are
from run R27's sign-off or, where R27 gave none, from R17's.

| Target | Specification | Base | Deep |
|---|---|---|---|
| Setup, both modes, routed and extracted | 0 or more | +0.805 ns at worst over modes and corners | func ss -0.568 ns on 1 endpoint, landing_valid to rec_tready (R27); shift ss +9.926 ns (R17) |
| Hold at ss, tt and ff, both modes | 0 or more | +0.056 ns at worst | +0.329 / +0.119 / +0.033 ns (R17) |
| Recovery and removal | 0 or more | met | recovery at ss +2.417 ns (R17) |
| Starting utilization | base 42%, deep at most 48% | 27.64% (R23 floorplan) | 29.48% (R23 floorplan) |
| Final utilization (cells over the core less macros) | at most 70% | 37.81% (make utilization) | 39.14% (R17) |
| Cells | 38,000 planned; at most 57,000 logic cells (1.5 times the plan) | **missed**: 64,890 logic cells, buffers and ties aside (67,058 synthesized; one netlist for both) | as base |
| Spectrum interval, both views at one R, 2R < 257 | at most 257 cycles | 257 (bench workload) | as base |
| Record port stalls, every enabled view 2R >= 257 | 0 | 0 (bench workload) | as base |
| Port budgets, uncertainty, derates, modes | as specified | sdc, constrained and exceptions pass | pass (R17) |
| Scan | 8 chains, 7 clk_core and 1 pclk | 8 chains shift their full length (make scan-flush) | 8 chains, 7,812 flops (R17) |
| No unknown control output after reset | | passes on the RTL and the final netlist (R17, make xcheck) | passes (R17) |
| Line and branch coverage | 90% | 99.4% and 98.9% (R25); coverage passes | as base |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 on the RTL of runs S3 and S4; mutants pass | as base |
| Gate-level bench, synthesized and final netlists | pass | pass | pass (R17) |
| Equivalence of the final netlist | proved | proved | proved (R17) |
| West, east and south pins equal between revisions | identical | 75 identical, 91 notch pins moved by -73.44 um in order (R17, make compare-pins) | |
| Routing on met1 to met4 | clean | clean | 12 rule faults and 5 shorts in the zoom view's sine table and transform (R27) |
| DRC, LVS | clean | clean | DRC fails (R27; R17: 1,938 markers); LVS 4 shorts on the sine table's nets, one to VGND (R27) |
| Antennas | clean | clean | clean (R27) |
| Clock insertion delay and skew, ss (project limits 2.5 ns, 0.40 ns) | | clk_core 2.238 to 8.265 ns, skew 1.998 ns late and 1.807 ns early (make clock-tree) | 2.149 to 6.515 ns, skew 0.937 ns (R17) |
| Port-register skew, clock-pin slew | 0.5 ns, 150 ps | within 0.5 ns; 470.07 ps at tt on 47 pins | 0.675 ns at ss; 229.31 ps at tt on 5 pins (R27) |
| Slew and capacitance, every corner | Liberty's and the SDC's limits | slew over 0.75 ns at 61 pins at ss (worst 1.31 ns) and 21 at tt; no capacitance over | slew over 0.75 ns at 54 pins at ss, worst 1.057 ns (R27) |
| Static IR drop | 3% per rail | ir passes (R25: 0.89%, 16.1 mV) | VPWR 0.82%, VGND 0.89% (R17) |
| Die bounding box | at most 4,710,000 um2 | 3002.42 x 1784.32 um, 5,357,278 um2 (R23 floorplan) | as base |
| Global-route overflow after the tree and repair | 0 | 0 (R33) | 0 (R33) |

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
