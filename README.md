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

**The design is not signed off.** Run R29 (`runs/full_pass_eleventh.rst`)
built both revisions from the RTL with the mended register domain (the
command code kept through presetn, a setting write held at the fetch
answer's edge, no APB transfer completed in reset). The base revision's
final layout gives **SIGNOFF FAIL** with 21 checks passed: setup and hold
are met in both modes at every corner (+0.805 / +0.056 ns), routing, DRC,
LVS and the port-register skew are clean, and it fails on clock-pin slew
at tt (470.07 ps on 47 pins, leaves up to 1,036 um long) and on slew at
61 pins at ss and 21 at tt. Both now stand in `signoff/pending` with
R29's figures, and the rows that R29 no longer needed (R27's short, setup
miss and port-register skew), whose presence failed routing, LVS and slack,
are removed. The flow's leaf split (probe P31, in the flow after
e13d383) took the same placement to 2 clock pins over on a global route;
runs R30 and R31 below route it, and neither has reached sign-off. R29's deep revision was stopped in
its ECO route (187 violations at the last count), so its rows in
`signoff/pending` still give R27's figures.

Run R30 (`runs/full_pass_twelfth.rst`) built both revisions with the leaf
split, a second port-balance delay cell, and an ECO step
(`flow/eco_repeaters.tcl`) that puts a repeater halfway along each routed
net over the slew limit whose route runs round the SRAM rows. Probe P32 ran
that step in one ECO round on R29's base layout: the ECO route ended clean,
and with sign-off's extraction settings one net (5 pins at 0.85 ns) stayed
over 0.75 ns, against 61 pins at R29's sign-off. R30's ECO routes converged
slowly (854 and 595 violations when last read) and it has no verdict.

Run R31 (`runs/full_pass_thirteenth.rst`) builds both revisions again, with
the ECO's driver upsizing moved after the repair and the tree builder's
dummy loads that the leaf split leaves far from their leaf taken out.
Its deep global route is the first with the present port balance: setup at
ss +0.021 ns and no overflow (R30: -1.891 ns); its port registers stay
spread from -0.294 to +0.656 ns, because the main view's gated tree arrives
late as a whole, and are expected to miss the 0.5 ns bar. The base
revision's first ECO round routed 212 nets again, against R30's 412, and
its first ECO route ended at 33 violations, but each of its antenna rounds
is a detailed route that begins again at about 1,000 violations, and the
run was still in the first ECO round's antenna rounds when it was last
read. The detailed routes leave about 90 nets over the antenna rule after
the global route's repair, most on met3 at almost twice the rule.

Runs R32 and R33 (`runs/full_pass_fourteenth.rst`) take on those antenna
faults. More than a quarter of the pins over the rule after R31's detailed
routes were SRAM inputs, seven of them at ratios that no number of diodes
brings under the rule, and each now gets a buffer of its own beside the macro
(`flow/eco_antennas.tcl`). R32 ran the ECO of commit b0dae6a on R31's detailed
routes: its antenna rounds left no net over the rule after two rounds in
either revision, but its routes stalled at 208 (base) and 232 (deep) router
violations in two clusters of each revision, which its first rip-up round did
not clear, and it was stopped there. R33 builds both revisions at commit
2238a8b, with the buffers on the global routes as well: that stage placed 39%
and 37% fewer diodes, and the base revision's global route ends with no net
over the rule. R33's port balance moved no deep port register. Its base
detailed route ended at 10 violations, and its ECO found 69 nets over the
antenna rule with 14 SRAM input pins among them (R31: 92 and 29); its deep
detailed route ended at 106, and its base ECO was running when last read. Neither run has a
sign-off verdict, so `signoff/pending` keeps R29's base and R27's deep
figures.

The paragraphs below give the earlier runs. The newest base layout at
sign-off before R29 is R27's, which fails on one routing short. The last verdict without a
failure is R25's (`runs/full_pass_seventh.rst`): the base revision's final layout gives
**SIGNOFF OPEN** with its setup miss (ss -0.617 ns on 7 paths from the
input `plane_tready`) on the pending list, 25 checks passed; open are
slack, clocks, electrical, the committed views (rebuilt) and the die goal.
Routing, DRC, LVS, antennas, parasitics, IR drop, equivalence, the bench,
gate-level simulation and mutants pass on that layout. R25's deep ECO route
did not converge (141 violations after its first route, still 569 in its
antenna round) and was stopped, so the deep revision's last final layout
and sign-off stay R17's (`runs/full_pass_third.rst`). The runs from R17 to
R24 are summed up in `runs/history.rst`.

Run R26 (`runs/full_pass_eighth.rst`) took the base revision to sign-off
with a slew margin of 20% in the ECO's first round: that round touched
2,310 cells and routed 6,450 nets again, its route did not come clean, and
sign-off read **SIGNOFF FAIL** (59 routing faults and 2 shorts on one ECO
net along an SRAM's edge, setup at ss -0.289 ns on rec_tready), so R25
stays the base revision's reference.

The flow now rebuilds the upper levels of clk_core's three trees from their
leaves' positions, takes the 20% slew margin in the global-route repair
(the ECO repairs to the limits in its first round and with 12% in its
second), and gives the deep revision 13.8 um more of band 2 from its south
and north channels (design review S13 to S20). Run R27
(`runs/full_pass_ninth.rst`) is the first full pass with these. Both
revisions' global routes ended without overflow (R26's deep: 55 units).
**R27's base layout** reached sign-off with setup at ss -0.039 ns (2
endpoints inside the zoom transform), hold met at every corner, 18 pins
over the slew limit at ss (R25: 750) and none over capacitance, and one
routing short (a twiddle-table net to VGND, which every ECO route kept), so
routing and LVS fail on that short (**SIGNOFF FAIL**, 22 checks passed, DRC
among them), and port buffers fail on scan_in[5].
R27's deep final layout kept 13 router violations in the zoom view's sine
table and transform, and its sign-off failed (setup at ss -0.568 ns on the
record port's path to rec_tready, 4 LVS shorts, 54 slew pins at ss).

Run R28 (`runs/full_pass_tenth.rst`) adds band 2's room to the base
revision, the record port beside its west pins, the port-register balance
on the global routes, a buffer ahead of each scan_in and a setup margin of
0.05 ns in the ECO. Both revisions routed globally without overflow (setup
at ss +0.019 ns base, +0.239 ns deep), the port registers ended within
0.21 ns of the mean arrival, and **both final layouts ended with no router
violation** after their ECOs (R27: 1 and 13). R28 has not been through
sign-off yet, so the table below still gives R27's and earlier figures.

![Base revision, final layout of R28](runs/zoomraster_base_r28_final.png)

What stands open, each with its figure in the table and in
`signoff/pending`:

- The clock tree: clk_core's insertion delay at ss is 1.985 to 7.120 ns
  against the project's 2.5 ns, and its skew 1.765 ns against 0.40 ns
  (R25 base). It causes the base revision's setup miss (the port budget
  counts from the mean clock arrival, 5.71 ns at ss, and the capturing
  registers are clocked at 5.06 ns), its port-register skew (0.958 ns at ss
  against 0.5 ns), its clock-pin slew (203.91 ps at tt against 150 ps) and
  its worst slews (2.791 ns at ss at the leaf buffers under a second-level
  buffer that the tree builder placed up to 1.9 mm from its leaves). The
  balance on the global routes depends on the tree it is given. With the
  upper levels rebuilt from the leaves (in the flow from R27), R27's base
  global routes read insertion 2.167 to 7.874 ns and skew 1.214 ns at ss.
  Probe P25 brings the port registers to within 0.32 ns of the mean arrival
  on those routes; it stands on the branch `r28`, not in the flow.
- The starting utilization and the die: the ten SRAMs block met1 to met4
  over 71% of the core, and no outline at the specified 42% routed globally
  (runs P6 to P13), so the spine outline starts at 27.64% (base) and 29.48%
  (deep), on a die of 5,357,278 um2 against the goal of 4,710,000 um2.
- The deep revision's final layout and sign-off, and the hand-off views
  and release 1.0, which wait for both revisions from one build.

The RTL is frozen at commit 0bbb1b5; its three later changes are recorded
in `runs/` (`rtl_log_row_quotient.rst`, `rtl_view_busy_register.rst`,
`rtl_droop_rate.rst`).


## Targets and results

Each figure names the run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, routed and extracted | 0 or more | base +0.805 ns at worst over corners (R29); base ss -0.039 ns (2 endpoints inside the zoom transform), tt +2.023 ns, ff +2.379 ns (R27; R25: ss -0.617 ns from the input plane_tready); deep ss -0.568 ns (1 endpoint, landing_valid to rec_tready, R27, other corners not yet read; R17: ss -17.234 ns on 98 endpoints, tt -3.531 ns, ff +2.612 ns) | R27, R25 and R17, signoff |
| Setup, shift | 0 or more | base ss +16.332 ns (R27); deep ss +9.926 ns (R17) | R27 and R17, signoff |
| Hold at ss, tt and ff, both modes | 0 or more | base +0.056 ns at worst (R29); base +0.347 / +0.188 / +0.089 ns (R27); deep +0.329 / +0.119 / +0.033 ns (R17) | R27 and R17, signoff |
| Recovery and removal | 0 or more | base recovery at ss +3.974 ns, removal at ff +0.359 ns (R25); deep recovery at ss +2.417 ns (R17) | R25 and R17, signoff |
| Starting utilization | base 42%, deep at most 48% | base 27.64%, deep 29.48%; three floorplans at 42% left 360,653, 330,722 and 62,026 units of global-route overflow | R23 floorplan; P6, P7, P13 |
| Final utilization (cells over the core less macros) | at most 70% | base 37.36% (R25); deep 39.14% (R17) | R25 and R17, make utilization |
| Cells | 38,000 planned; at most 57,000 logic cells (1.5 times the plan) | **missed**: 64,890 logic cells, buffers and ties aside (67,058 synthesized); 79,278 placed in the base revision with taps, tree and repair (R25) | R29 synthesis, signoff size |
| Spectrum interval, both views at one R, 2R < 257 | at most 257 cycles | 257 | bench workload |
| Record port stalls, every enabled view 2R >= 257 | 0 | 0 | bench workload |
| Port budgets, uncertainty, derates, modes | as specified | sdc, constrained and exceptions pass (R25 base, R17 both) | R25 and R17, signoff |
| Scan | 8 chains, 7 clk_core and 1 pclk | 8 chains shift their full length: 7,836 flops in R25's final base netlist (R17: 7,812 in both revisions) | R25 and R17, make scan-flush |
| No unknown control output after reset | | passes on the RTL and both final netlists | R17, make xcheck |
| Line and branch coverage | 90% | 99.4% and 98.9% | R25, signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | 93.3% of the mutants and 100% of the control mutants (R25); 28 of 30, 20 of 20 on the RTL of runs S3 and S4 | signoff mutants |
| Gate-level bench, synthesized and final netlists | pass | pass (R25 base; R17 both revisions) | R25 and R17, signoff gatesim |
| Equivalence of the final netlist | proved | proved (R25 base; R17 both revisions) | R25 and R17, signoff equiv and rtl |
| West, east and south pins equal between revisions | identical | 75 identical, 91 notch pins moved by -73.44 um in order | R17, make compare-pins |
| Routing on met1 to met4 | clean | base clean (R29); base 1 short, twiddle/_0639_ to VGND on met1 (R27; R25 clean); deep 1,941 violations (R17; R25's route: 200 before its ECO, 141 after the ECO's first route, which was stopped) | R27 and R17, signoff routing |
| DRC, LVS | clean | base clean (R29); base DRC clean, LVS 1 short, no SRAM-edge contact (R27; R25 clean in both); deep 1,938 DRC markers, 18 shorts (one joins VPWR and VGND), 7,888 SRAM-edge contacts (R17) | R27 and R17, signoff |
| Antennas | clean | base clean (R27); deep clean (R27; R17: 127 nets) | R27, signoff |
| Clock insertion delay and skew, ss (project limits 2.5 ns, 0.40 ns) | | clk_core base 2.238 to 8.265 ns, skew 1.998 ns late and 1.807 ns early (R29); base 2.276 to 8.180 ns, skew 1.242 ns over registers and SRAM pins (R27; R25: 1.985 to 7.120 ns, 1.765 ns); deep 2.149 to 6.515 ns, skew 0.937 ns (R17) | R27 and R17, make clock-tree |
| Port-register skew, clock-pin slew | 0.5 ns, 150 ps | base within 0.5 ns, 470.07 ps at tt on 47 pins (R29); base 0.658 ns at ss (4 of 108), 197.84 ps at tt on 10 pins (R27; R25: 0.958 ns, 203.91 ps); deep 0.248 ns, 131.1 ps (R17) | R27 and R17, signoff clocks |
| Slew and capacitance, every corner | Liberty's and the SDC's limits | base: slew over 0.75 ns at 61 pins at ss and 21 at tt, worst 1.31 ns, no capacitance over (R29); base: slew over 0.75 ns at 18 pins at ss (worst 1.071 ns), none at tt or ff, no capacitance over; scan_in[5] without a port buffer (R27; R25: 750 pins at ss); deep 3,140 and 34 pins (R17) | R27 and R17, signoff electrical |
| Static IR drop | 3% per rail | base 0.89% (16.1 mV, R25); VPWR 0.82%, VGND 0.89% in both revisions (R17) | R25 and R17, signoff ir |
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
