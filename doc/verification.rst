..
   -----------------------------------------------------------------------------
   verification.rst : ZoomRaster test plan, runs and known weaknesses
   -----------------------------------------------------------------------------

======================
ZoomRaster verification
======================

1. Approach
===========

The reference model (model/zoomraster_model.py) is written from the
specification in plain Python integers and gives the expected planes of every
case in tests/cases. The self-checking testbench (tb/zoomraster_tb.sv) is
written from the interface description, drives the block only through its
ports, and compares every read-out plane beat by beat with the model's. The
histogram bank, whose update loop is the hardest hazard of the design, is also
proved with SymbiYosys for every hit sequence in the transform's column order.

2. Model tests
==============

The model's own tests (``python3 -m unittest discover -s model``) check the
tables, the mixer symmetry, the CIC identity at R = 1 and its gain, the
halfband coefficients and DC gain, the normalization and clamp of the bin word,
the level table, the droop rate classes and tables, the bound on the droop
error over every bin and R, the row rule including STEP = 0, the column of a
tone, saturation at 255, the independence of records and the readout order.
Each test was seen to fail on a deliberately wrong model.

The droop test (model/test_droop_levels.py) holds the row of a tone in its own
bin to a level computed in floating point from the specification, with none of
the model's tables. The tone is followed as complex exponentials, its image
included, through the mixer, the CIC (its response and its gain R^N / 2^s), the
halfband (its 19 coefficients) and the damped sliding DFT (the damping, the
comb factor and the rounded C_k and D_k). The level is 771/1024 x 64 log2 of
the bin's power, and the exact droop N D(a, R) is added to it, with
``D(a, R) = -320 log10(sin(pi a / 512) / (R sin(pi a / (512 R))))`` and none
at R = 1. Each record runs twice, the second time with one spectrum more, and
only the rows of that spectrum (268, after the CIC and halfband have filled)
are compared. Bins 120, 124, 127, 128, -120, -124, -127, 64 and -64 are
checked in both views, the zoom view centered at 300 x 2^22, at R = 1, 2, 3,
4, 8 and 1,024 with STEP = 16. The model may lie from -4.14 to +2.12 units of
1/16 dB from the computed level. This is the correction's stated residual of
one unit, -2.39 to +0.37 units from the truncated six-bit fraction, the rounded
logarithm table and the final shift, and 0.75 units for the rounding of the
mixer, CIC, halfband and bin update. Each record runs at two references 9
units apart, with tone amplitudes that put first the lower and then the upper
end of that window 0.37 units inside a row, so a level that leaves the window
by more than that changes the row.

The test was run with ``make model-test`` on the model that adds N DT[a] at
every R. The following table gives the model's level and correction less the
computed level at spectrum 268 of the same records.

.. list-table:: Droop test on the model with the large-R correction at every R
   :header-rows: 1

   * - R
     - Edge bins (1/16 dB)
     - Bins 64 and -64 (1/16 dB)
     - Result
   * - 1
     - +37.5 to +44.5
     - +10.5 to +11.5
     - fails
   * - 2
     - +8.5 to +11.5
     - +2.5 to +3.5
     - fails
   * - 3
     - +2.5 to +5.5
     - +0.5 to +1.5
     - fails
   * - 4
     - +0.5 to +3.5
     - +0.5
     - fails
   * - 8
     - -1.5 to +1.5
     - -0.5 to +0.5
     - passes
   * - 1,024
     - -2.5 to +0.5
     - +0.5
     - passes

The case generator also writes the case edge_bins, with the same edge bins and
bin 64 in both views at R = 1, 2, 3, 4 and 8 (24 spectra) and 1,024 (14
spectra), for the testbench to compare the RTL's correction with the model's.
tests/cases does not hold it yet and no bench run reads it, so ``make
cases-check`` fails until the cases are regenerated.

3. Testbench runs
=================

The testbench has the runs in the following table, each selected by
``+test=NAME``. Every run also checks the stream protocols, the readout framing,
the rule that the record port pauses only at a sample that completes a
decimated sample of a view with 2R below 257, and that rec_tready and
plane_tvalid stay low during rst_core_n and the bank clear after it.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Checks
   * - workload
     - The workload case with rec_tvalid held high, both planes, and the
       figures spectrum_interval_cycles and record_stall_cycles
   * - cases
     - The cases unequal_r, mid_record, random, zoom_off and one_row in one
       run: a readout in the cycle after TLAST, a record 10 cycles after a
       readout request, a readout during a record, plane_tready held low with a
       record waiting, a readout of a disabled view, valid gaps, random
       back-pressure, a 4 ns high phase of clk_core
   * - commands
     - pslverr while the core is not ready, commands pending together in
       order and repeated, a readout written while a clear runs, clears, a
       record with both views disabled, an 8 ns high phase of clk_core
   * - registers
     - Reset values, field masks, byte strobes, unlisted addresses, W1C,
       irq, an access in the first pclk cycle after presetn, setting and
       COMMAND writes set up while presetn is low or in its last two cycles
       (held until the register domain leaves reset, then taken)
   * - settings_sweep
     - Back-to-back setting writes around a fetch with the clk_core phase
       swept in 1 ns steps, a decimation write in mid-record, both views
       compared at an R of every bit length with inputs that make their mixer
       outputs equal, STATUS during and after each record, a setting write
       ending its setup phase at each pclk edge around the fetch answer at 12
       clk_core phases (held exactly while STATUS[3] is high, the record paced
       by the new value only when the write was taken before the answer)
   * - reset_core
     - rst_core_n alone: with either view disabled, in mid-record after one
       and two setting writes, during a readout, a clear and pending
       commands, in the first cycle after release, swept over a fetch, a
       command and a done event
   * - reset_apb
     - presetn alone: in mid-record after one and two setting writes, during
       a readout and pending commands, a lost record-done event, a fetch hit by
       presetn (reset or written values, never mixed), swept over a fetch and a
       command, presetn 1 to 79 ns after a main clear, zoom readout or zoom
       clear with both planes filled (the command run as written or lost, no
       done event, only the named plane cleared or streamed)
   * - reset_min
     - Both resets at their minimum length of 80 ns, alone, together and
       overlapping, from random traffic states, then the first accesses and a
       case compared against the model. A second run uses another seed
   * - reset_record
     - rst_core_n between a prefix and the first record of a case, which the
       source sends on without a TLAST between them and keeps presenting over
       the reset. The first reset comes after 41 samples at R 1 and 8, with the
       next sample held at a pause, and the second after 290 samples at R 150
       and 200 with a sample taken every cycle, so both halfbands hold an odd
       number of inputs each time. The case (unequal_r, then mid_record) must
       run as new records with their own record-done events, none for the
       abandoned record, and give the model's planes

Two assertions in the sequencer run in every bench run, and a failed one
fails the run. A readout or clear must start with no record running and both
views drained. Each view's registered busy level, which its clock gate's
enable takes, may differ from the present level only in cycles in which the
enable's other terms hold, so that the enable equals the one taken from the
present level in every cycle.

4. Formal proof
===============

``make proof`` runs formal/hist_bank.sby for each of the four banks (smtbmc
with Z3, k-induction at depth 16). The harness sends hits in the transform's
column order with any rows and gaps, tracks one word at a symbolic address, and
compares its four counters with reference counts that saturate at 255. It
proves that every hit is counted and that port 1 never reads the word port 0
writes in the same cycle. With the bank's bypass removed the proof fails with a
two-hit counterexample. The readout and clear paths are covered by simulation
only.

5. Own checks of the netlist and layout
=======================================

Six scripts cover what the sign-off command does not trace. ``make xcheck``
simulates the RTL and the synthesized netlist in Icarus with four-state values
and fails if any control output (rec_tready, plane_tvalid, plane_tlast,
plane_tuser, pready, pslverr, irq) is unknown in any cycle after both resets
have been held for 80 ns and released. ``make scan-flush`` traces the eight
chains of a placed netlist and shifts a random pattern through each in shift
mode, and fails on a broken, forked or mixed-clock chain or on any mismatch.
``make compare-pins`` holds the west, east and south pins of the two revisions
equal and the notch pins to their order and layer. ``make utilization``
computes the starting utilization (synthesized cell area) and the final one
(placed cells less fill, decap and taps) over the L-shaped core less the
macros, and holds them to 42% for the base revision, at most 48% for the deep
one, and at most 70% after routing. ``make clock-tree`` reads the arrival of
every clock sink, registers, the view clock gates and all twenty SRAM clock
pins, in one session for each corner, and holds the insertion delay of each
clock to at most 2.5 ns and the skew over its registers and SRAM clock pins to
at most 0.40 ns at ss_100C_1v60. The gates' own clock pins lead their branches
by the gate and the branch's tree, and the enable's setup check at the gate
times them, so they are listed apart from the skew. These
two limits are the project's own, taken from the 3% setup uncertainty and the
port budgets. ``make flow-check`` holds a placed database to the floorplan and
scan targets. Each was seen to fail on a damaged input: a control register
without its reset, a cut scan connection, a moved pin, an outline record with
twice the cell area, a database without one SRAM, and a skew limit of 0.01 ns.
A miss that stands in the pending list under the check's key (for example
``starting_utilization``) is printed as OPEN and does not fail the check.

6. Known weaknesses
====================

The following points are not covered, or only partly.

- The rule that no decimated sample waits while its transform is idle cannot
  be seen at the ports. The spectrum interval is measured from the pacing of
  rec_tready, which shows throughput only, so a design that delayed each
  acceptance by a fixed number of cycles would still give 257.
- The readout and clear paths of the bank are not in the formal proof.
- No case runs a view at R 5 to 7, so the droop table of that rate class is
  compared with the model nowhere at the ports. The settings_sweep run reaches
  such rates only at random and compares the two views with each other, which
  share the tables. With the class decode changed to give R 5 to 7 the table
  of R 8 and above, every bench run still passed.
- The droop test runs at the model's stage count (N = 3) and at R = 1, 2, 3,
  4, 8 and 1,024 only, and compares one spectrum per record. A tone's bin is
  checked only where the other bin of its column lies at least two rows lower,
  and bins 128 and -127, which share column 0, are accepted in either order.
- Two mutants of the sign-off's draw survive, with 28 of 30 caught and 20 of
  20 in the control logic. One makes the register domain's reset release
  bypass its synchronizer, which changes only the cycle in which the first
  transfers after presetn complete, within the wait states that the interface
  allows. The other removes the reset of the main view's halfband fill count
  (odd_count). The count is also cleared at the start of every record, as every
  state of the chain must be (specification, section 2.1), and it reaches most
  record starts non-zero anyway, so its reset changes no output. The
  reset_record run asserts rst_core_n while both halfbands hold an odd number
  of inputs and compares the records that follow with the model. It passes on
  this mutant, and it fails on a halfband whose phase is carried over a core
  reset into the next record. Neither mutant changes an outcome that the
  interface defines, so no test at the ports can catch them.
