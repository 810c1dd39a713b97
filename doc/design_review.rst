..
   -----------------------------------------------------------------------------
   design_review.rst : review findings against the plan and their cover
   -----------------------------------------------------------------------------

=============
Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by reviewers who had no part in it, each working concrete cases through
it. A second reading of the plan and the requirements added cases S1 to S5,
and a reading of the specification's droop correction after the RTL freeze
added S6. Before the first run of the banded floorplans for the 42% outline,
their floorplan section was read from the requirements and that section
alone, which added S7 to S12, and before the first run of the deep revision's
channel room a reading of the same kind added S13 to S20, and before the
first run with that room in both revisions another added S21 to S25. The findings, their fixes and the test or run that covers each are
listed in the following table. Run names are those of the testbench (``+test=NAME``), the
formal proof and the flow.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The view clock gate was on only while the view was enabled and a
       record or readout ran, so the 512-cycle bank clear after reset never
       advanced and the block hung from power-up
     - High
     - The gate enable, computed in ungated logic, also covers the clear, any
       sample or hit in the view's pipeline and the readout of its plane. A
       disabled view gives no pacing credit
     - reset_core (each view disabled, ready within 579 cycles), cases (readout of a disabled view, R_main 512 with zoom off and no stall)
   * - R2
     - Toggle handshakes misbehave when one domain alone is reset: stale or
       reloaded settings and a false interrupt
     - High
     - Four-phase level handshakes, and receivers that leave reset
       acknowledge an already-high request without acting
     - reset_core and reset_apb (each reset alone in mid-record after one and after two setting writes)
   * - R3
     - A second setting write 40 ns after the first can change a value while
       the core copies it (R 0x0FF to 0x100 loaded as 0x1FF)
     - High
     - A setting write is held with pready low while a fetch is in flight
     - settings_sweep (0x0FF to 0x100 back to back, clk_core phase in 1 ns steps)
   * - R4
     - A setting change in mid-record leaves the CIC combs on the old grid and
       loses a sample at the new rate
     - High
     - Settings are fetched at the start of each record only
     - settings_sweep (mid-record write of R at R 1,024), cases (mid_record)
   * - R5
     - A readout and a record meet on port 1 of a bank, losing hits and beats
     - High
     - A command runs only between records after the drain, and a record
       waits while one runs
     - cases (a record 10 cycles after a readout request, a readout during a record and in the cycle after TLAST), the view assertion of one port-1 requester per bank
   * - R6
     - With the byte lane at column[1:0], hits two cycles apart read the word
       that port 0 writes in the same cycle
     - High
     - Bank column[1:0], byte row[1:0], word {row[5:2], column[6:2]}, and the
       bank asserts that no read meets a write
     - cases (one_row, saturation), the bank proof (make proof), the bank assertions in every run
   * - R7
     - The spine could not hold the datapath at the plan's size (about 225%
       density)
     - High
     - Regions sized from the cells placed in them, log_row moved into its
       cluster's channel
     - Floorplan check after global placement: cell density per region
   * - R8
     - The outline did not give 42% in the base and 48% at most in the deep
       revision
     - High
     - The deep revision takes its strip from the east part of the spine, and
       the outline is solved from the measured cell area
     - Floorplan check: starting utilization of both revisions
   * - R9
     - The SRAM supply rings are fenced by the macro's own obstructions below
       met5, so a grid that stops at met4 cannot reach them
     - High
     - Each met4 ring stripe runs on as a stub out of the macro's top and
       bottom edges, where via stacks join it to the met1 rails of its net
     - check_power_grid at the power-grid stage in CI, sign-off grid, macros
       and ir
   * - R10
     - A throughput figure over either view fails a correct design at unequal
       R
     - Medium
     - The figure is measured with both views at the same R
     - cases (unequal_r), the pacing check of every run
   * - R11
     - Two read-address bits leave on the port 0 edge, and the channels are
       narrower than the 60 um seen to route
     - Low
     - Edge channels of 40 um, a north channel of 60 um, cluster channels of
       80 um and a spine at 40%, with the channels held at 20%, sized at
       global route and by the first rounds of detailed routing. The starting
       utilization then falls to 27.73% (base), below the 42% target
     - Runs G1 and R1 to R5 (global route of each floorplan), runs R6 to R14
   * - S1
     - clk_core is a divide by three, so its high phase is 4 or 8 ns. With the
       fall at 8 ns the bank's read path has about 2.9 ns, not 4.9 ns
     - High
     - Every SRAM read word is registered with no logic in front, the
       increment takes a full cycle and port 0 writes at E3. The functional
       constraints place the fall at 8 ns
     - cases at a 4 ns high phase and commands at 8 ns, placed timing with the fall at 8 ns
   * - S2
     - Settings fetched only after TLAST make every change one record late,
       and with both views disabled the port never reaches a TLAST
     - High
     - Settings are fetched when a record's first sample waits. With both
       views disabled a record is accepted and discarded
     - every case (settings written before each record), commands (a record with both views off)
   * - S3
     - presetn just before the core copies a fetch leaves a mixed copy in
       effect
     - High
     - The core holds its request four cycles after copying and uses the copy
       only if the synchronized acknowledge stayed high, else it fetches again
     - reset_apb (presetn swept over a fetch: reset values or written values, never mixed)
   * - S4
     - A reset of only the receiving side of a four-phase crossing repeats an
       old command or event
     - High
     - A receiver leaving reset acknowledges an already-high request without
       acting. A core reset cancels every command, and command writes while
       the core is not ready end with pslverr
     - reset_core and reset_apb (resets swept over a command and a done event), commands (pslverr while not ready)
   * - S5
     - The outcome of several commands pending at the end of a record is not
       defined
     - Medium
     - One pending bit per command and plane, a fixed order (main readout,
       zoom readout, main clear, zoom clear), and no effect from repeating a
       pending command
     - commands (four commands pending with repeats, run in order, each done once)
   * - S6
     - The droop correction N x DT[a] was the droop of one stage at large R
       for every R. The CIC has no droop at R = 1, so with N = 3 a bin at the
       band edge (a = 128) of a view at R = 1 read 45/16 dB (2.81 dB) high,
       about three rows at 1 dB a row, in the setting where the main view
       shows the whole input band
     - Medium
     - One table for each rate class (R 2, 3, 4, 5 to 7, 8 to 1,024) of the
       droop of all stages, rounded once, and none at R = 1. The error is at
       most 0.906/16 dB at N = 3 for every bin and R
     - Model tests of the classes, tables and bound; cases compared with the
       model at R 1, 2, 3, 8, 15, 16, 40, 48, 129 and 512; edge_bins (band-edge
       tones at R 1, 2, 3, 4, 8 and 1,024 against the chain's gain computed in
       floating point); run S4. No case compares R 5 to 7
   * - S7
     - The column channels at row r2 carry every net between the bands. In
       floorplan A about 380 nets cross row r2 against about 383 tracks of
       met2 and met4 in 160 um of channels, before side pins, straps and the
       nets of the readout
     - High
     - The channels are sized from a count of the crossing nets by query
       (505 in A, 342 in B, 287 in C). Floorplan C, one view in each band,
       crosses least. The bank write data is already one byte replicated to
       the four lanes, so a bank's write bus is 24 wires
     - Runs P6 to P8 (global route overflow 360,653 for A, 330,722 for B and
       62,815 for C at 42%), P9 and P10
   * - S8
     - In the deep revision the strip comes out of band 2 alone, which rises
       from 55% to 68% density
     - High
     - The east half of row r2 is lowered by the band 1 share of the strip,
       in steps of the 6.9 um macro grid, so both bands give up area
     - Floorplan check of the deep revision (macro slots, band densities)
   * - S9
     - A bank's logic tile can lie up to 1,000 um from its macro's read
       pins, which the update loop cannot afford after the falling edge
     - Medium
     - In floorplan C each zoom bank is a unit of its own, tiled beside its
       macro, and the main banks sit at the middle of their cluster
     - Setup at the tree stage and at global routing in run P10
   * - S10
     - Band heights are not whole rows, and the macro edges need a row of
       halo for the met4 pin vias
     - Low
     - None. Rows are cut at the band edges, and the channels at 20% keep the
       macro edges free
     - Floorplan check (rows and macros)
   * - S11
     - The strip of 24 rows is 4.06% of the block height, not 4%
     - Low
     - None. The notch edge lies on the row grid, so the strip is the 4% of
       the height rounded up to whole rows
     - Floorplan check (notch depth of each revision)
   * - S12
     - Two bits of the read address (addr1[3:2]) have no place among the
       macro's side pins
     - Low
     - None. The LEF places them on the macro's bottom edge on met4, next to
       addr0[1:0]; the floorplan section left them out of its list
     - Macro pins by query (wiring budget count)
   * - S13
     - The deep revision's south channel of 26.52 um takes the read-write
       ports of the four banks in row r1, and the power stubs reach 16 um into
       it
     - High
     - None to the outline. On R26's deep global routes the south channel's
       worst cut used 46 of 101 horizontal tracks on met1 and met3, so 46 of
       66 remain after the change. The stubs stand in four lanes per macro
     - Run R27, deep global route (use by region)
   * - S14
     - The deep revision's north channel of 46.98 um is under the 60 um given
       for the transform memories' write ports, and raising row r3 gains
       nothing under the notch
     - High
     - The room from row r3 serves band 2 of the west leg, whose worst cut
       needed 784 of 827 tracks on R26's deep routes. The north channel's
       worst cut used 88 of 152 tracks there. The section now gives both
       figures and the 60 um as the base revision's width
     - Run R27, deep global route (use by region)
   * - S15
     - The section gives no window for the east pins, and a base pin above
       1226.72 um cannot keep its position in the deep revision
     - High
     - None to the pins. They are centred between 966.00 um and 1226.72 um,
       every second track, and the floorplan check fails an east pin outside
       that window. The section now gives the window
     - Floorplan check (pins by edge), pin list comparison
   * - S16
     - The starting utilization misses the specified 42%, and the attempts at
       42% are given without their overflow
     - High
     - None. The miss stays listed with its figures, and the section now gives
       the three arrangements' global-route overflow
     - Pending list (starting utilization), runs P6 to P8
   * - S17
     - The deep revision's band densities are not given
     - Medium
     - The outline table gives them (band 1 38.2%, spine 40.1%)
     - Floorplan check of the deep revision (band densities)
   * - S18
     - The wiring budget counts the nets across row r2 only, and the column
       channels at row r1 carry the banks' read-write buses to band 1
     - Medium
     - Open. The nets across row r1 are not counted
     - None
   * - S19
     - Figures needed to recheck the outline are missing (macro size,
       margins, notch width, the rounding of row r2's drop), and the base
       spine under the notch is given two ways
     - Low
     - The section gives the macro size, the margins, the notch width, the
       share and its rounding, and the spine's height in the west and under
       the notch
     - Floorplan check (outline)
   * - S20
     - The section gives no strap pitch and width and no share of the IR
       drop limit, so the drop to an SRAM through its stubs cannot be
       estimated from it
     - Medium
     - None to the section. The integration notes give the grid, and the
       sign-off IR drop analysis of each revision includes the SRAMs at 8 mW
       each
     - Sign-off IR drop (base R25: VPWR 0.894%, VGND 0.886%)
   * - S21
     - The south channel, now the narrowest at 26.52 um, takes the four row r1
       banks' port 0, and its 46 of 66 tracks are scaled from a layout with
       the wider channel
     - High
     - None before the run. The south channel's use is measured on the
       global routes of the first run with the room, as S13 was for the deep
       revision (R27 deep: 15 of 68 tracks at its worst cut)
     - Probe P27, global route (use by region)
   * - S22
     - No routing result is given for either revision with the room, and the
       spine under the deep notch holds about 714 tracks against the 784
       that the deep revision's worst west-leg cut needed
     - Medium
     - The cuts compare different regions. R27's deep global route with the
       room ended without overflow, with the west-leg cut at 820 of 894
       tracks and the cut under the notch at 574 of 708
     - Run R27 deep, probe P27
   * - S23
     - The readout window is tied to a spine bottom of 966.00 um, which the
       room moves to 952.20 um, and the channel widths read 40 and 60 um
       where the table implies 40.32 and 60.78 um
     - Medium
     - The section names the window's bottom as the spine bottom without
       the room and gives both channels' widths before the room
     - Floorplan check (pins by edge)
   * - S24
     - The starting utilization misses 42%, the spine's density rule is
       exceeded in the deep revision, and the power figures for the stubs
       are not in the section
     - Medium
     - None. As S16, S17 and S20: the miss stays listed, the table gives
       each revision's densities, and the integration notes give the grid
     - Pending list, floorplan check, sign-off IR drop
   * - S25
     - The base notch edge lies 15.20 um below row r3, and the grid origin,
       column positions, macro halo and track counts are not stated
     - Low
     - None. Row r3 stands in the west leg only, so the step lies at the
       notch's inside corner. The remaining figures are the flow's
       (flow/outline.tcl)
     - Floorplan check (outline)
