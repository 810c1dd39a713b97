..
   -----------------------------------------------------------------------------
   spec.rst : ZoomRaster specification and datapath arithmetic
   -----------------------------------------------------------------------------

=============================================
Sabugal-ZoomRaster spectrum density rasterizer
=============================================

1. Design
=========

ZoomRaster turns each record from the acquisition memory into two density
planes. The main view shows the whole input band and the zoom view shows a band
around a programmable center. Both views run the same chain: a mixer brings the
band to zero frequency, a CIC filter decimates by R and a halfband filter by two
more, a damped sliding DFT of 256 bins updates one bin per cycle, the log
magnitude of each bin selects one of 64 level rows, and the hit increments an
8-bit saturating counter in a plane of 128 columns by 64 rows. Between records
either plane is streamed to the display compositor and cleared as it is read.

The block is one flat level, ``zoomraster``, on sky130hd at 83.33 MHz, with ten
512 x 32 two-port SRAMs (``sky130_sram_2kbyte_1rw1r_32x512_8``). Its ports,
registers and the outcome of every request are given in the interface
description. This document gives the arithmetic of the signal chain exactly,
because the reference model and the testbench compare planes bit for bit, and
the structure, floorplan and clocking of the implementation.

All arithmetic is on two's complement integers. ``a >> s`` is an arithmetic
shift right, which rounds toward minus infinity. ``sat16(v)`` clamps ``v`` to
-32768 to 32767. CIC_STAGES (N below) is a design parameter from 3 to 5.

2. Signal chain
===============

2.1 Input and record
--------------------

The sample is ``x = rec_tdata[11:0]`` as a signed number, and rec_tdata[15:12]
is ignored. Samples of a record are numbered from n = 0 at the first accepted
sample. Every state of the chain (mixer phase, integrators, combs, halfband
history, transform bins and delay line) starts from zero at n = 0, so a record
never depends on the one before it. Only the histogram planes accumulate over
records.

2.2 Main mixer
--------------

The main view shifts the input by fs/4. Its outputs are 16-bit complex samples
``u = (I, Q)`` with the input scaled by 8:

.. list-table:: Main mixer output
   :header-rows: 1

   * - n mod 4
     - I
     - Q
   * - 0
     - 8x
     - 0
   * - 1
     - 0
     - -8x
   * - 2
     - -8x
     - 0
   * - 3
     - 0
     - 8x

2.3 Zoom mixer
--------------

The zoom view multiplies the input by exp(-j theta) from a 32-bit phase
accumulator. The phase of sample n is ``phi = (n * F) mod 2^32``, where F is the
ZOOM_FREQ setting, so the band center is at F / 2^32 of the sample rate. The
phase index is ``p = phi[31:22]``, its quadrant ``q = p[9:8]`` and its offset
``a = p[7:0]``. A quarter-wave table holds

``S[a] = round(32767 * sin(pi/2 * (a + 0.5) / 256))``, for a = 0 to 255.

Sine and cosine follow by symmetry, in the following table.

.. list-table:: Quadrant symmetry
   :header-rows: 1

   * - q
     - sin
     - cos
   * - 0
     - S[a]
     - S[255 - a]
   * - 1
     - S[255 - a]
     - -S[a]
   * - 2
     - -S[a]
     - -S[255 - a]
   * - 3
     - -S[255 - a]
     - S[a]

The outputs are ``I = (x * cos) >> 12`` and ``Q = (x * (-sin)) >> 12``, both
16-bit, on the same scale as the main mixer's.

2.4 CIC decimator
-----------------

Each of I and Q passes through an N-stage CIC filter with differential delay 1
and decimation R (1 to 1,024). The integrators are

``y1[n] = y1[n-1] + u[n]`` and ``yk[n] = yk[n-1] + y(k-1)[n]``, for k = 2 to N,

held modulo 2^W with W = 16 + 10N (56 bits at N = 4), since the wraparound cancels
in the combs. The integrator output is taken at n = mR + R - 1 for m = 0, 1, 2
and so on, and passes through N combs ``c_k[m] = c_(k-1)[m] - c_(k-1)[m-1]``
modulo 2^W, with c_0 the decimated integrator output and every comb state zero
before m = 0. With ``s = N * ceil(log2 R)`` the CIC output is

``v[m] = c_N[m] >> s``, kept to its low 16 bits, with c_N read as a signed
W-bit number.

The gain R^N / 2^s is at most one, so v always fits in 16 bits. Samples after
the last complete group of R in a record produce no output.

2.5 Halfband decimator
----------------------

The halfband filter has 19 taps h[0] to h[18], with h[9] = 16384 at the center,
zeros at the other even offsets, and the odd offsets given in the following
table. The coefficients sum to 32768, a gain of one at zero frequency.

.. list-table:: Halfband coefficients
   :header-rows: 1

   * - Offset from center
     - Taps
     - Value
   * - 1
     - h[8], h[10]
     - 10154
   * - 3
     - h[6], h[12]
     - -2697
   * - 5
     - h[4], h[14]
     - 992
   * - 7
     - h[2], h[16]
     - -300
   * - 9
     - h[0], h[18]
     - 43

Output j is computed when v[2j + 1] arrives, from the newest 19 inputs:

``w[j] = sat16((sum over i = 0 to 18 of h[i] * v[2j + 1 - i] + 16384) >> 15)``,

with v[m] = 0 for m < 0, separately for I and Q. The total decimation of a view
is 2R.

2.6 Damped sliding DFT
----------------------

Each decimated sample ``z[t] = (w_I[j], w_Q[j])`` updates all 256 bins of the
view's transform, bin k = 0 to 255 in order, one bin a cycle, after one cycle in
which the delay line is read and written. With ``r = 1 - 2^-10`` the bin update is

``X_k[t] = r W_k X_k[t-1] + d[t]``, with ``W_k = exp(j 2 pi k / 256)`` and
``d[t] = z[t] - r^256 z[t-256]``.

In integers, the comb term is ``d = z[t] - ((25517 * z[t-256]) >> 15)`` for I
and for Q, where 25517 is round(2^15 r^256). d needs 17 bits and is kept whole. A bin is stored as a shared exponent
e (0 to 15) and two 14-bit mantissas, with the value ``(re + j im) * 2^e``. The
update of bin k with the coefficients

``C_k = round(32768 r cos(2 pi k / 256))`` and ``D_k = round(32768 r sin(2 pi k / 256))``

is

``A = ((C_k * re - D_k * im) << e) + 16384`` and
``B = ((C_k * im + D_k * re) << e) + 16384``,

``V_re = (A >> 15) + d_I`` and ``V_im = (B >> 15) + d_Q``.

The new exponent e' is the smallest value from 0 to 15 at which both
``V_re >> e'`` and ``V_im >> e'`` lie in -8192 to 8191, and the new mantissas
are those two shifts. If no exponent fits, e' = 15 and each mantissa is clamped
to -8192 to 8191. The largest steady value, about 2^15 / (1 - r), needs 25 bits,
so the clamp is not reached by any input. The shifts round toward minus
infinity inside the feedback loop, which biases bins near zero frequency by up
to about 0.2 dB, well below one row at any useful STEP.

At the first decimated sample of a record every bin reads as zero (e = 0, re =
im = 0), and for t < 256 the delay line reads as zero. No clearing sweep is
needed between records.

2.7 Log magnitude and row
-------------------------

Every updated bin gives one hit. Its power is ``P = re^2 + im^2`` from the
stored mantissas. If P = 0 the hit goes to row 0. Otherwise, with
``q = floor(log2 P)`` and f the six bits of P below its leading one (zeros filled
in from the right where q < 6), the base-2 logarithm in units of 1/64 is

``L2 = 64 (q + 2e) + LOGT[f]``, with ``LOGT[f] = round(64 log2(1 + f/64))``,

and the level in units of 1/16 dB is ``level = (771 * L2) >> 10``.

The droop of the CIC filter is corrected per bin and per decimation. Bin k has
the signed frequency index b = k for k < 128 and b = k - 256 otherwise, and
``a = |b|``. The bin lies at a / (512 R) of the CIC's input rate, where one
stage lowers the level by

``D(a, R) = -320 log10(sin(pi a / 512) / (R sin(pi a / (512 R))))``, with D(0, R) = 0,

in 1/16 dB. D is zero at R = 1 and grows with a and with R, up to 14.59 at
a = 128 and R = 1,024. The decimations fall into six rate classes. For every
class c except the first, whose correction is zero, a table holds

``DC_c[a] = round(N (D(a, R_lo) + D(a, R_hi)) / 2)``, for a = 0 to 128,

where R_lo and R_hi are the lowest and highest R of the class. The droop of all
N stages is rounded once. Because D grows with R, each table value lies halfway
between the least and the greatest droop of its class at that bin. R is the
view's decimation in effect for the record (MAIN_DECIMATION or ZOOM_DECIMATION
plus one), which stays fixed from the settings fetch until the record has
drained. The classes are listed in the following table, with the value at
a = 128 and the largest error ``|DC_c[a] - N D(a, R)|`` over the class, both at
N = 3.

.. list-table:: Droop rate classes
   :header-rows: 1

   * - Class
     - R
     - Register value (R - 1)
     - DC_c[128]
     - Largest error, 1/16 dB
   * - 0
     - 1
     - 0
     - 0 (no table)
     - 0
   * - 1
     - 2
     - 1
     - 33
     - 0.497
   * - 2
     - 3
     - 2
     - 39
     - 0.495
   * - 3
     - 4
     - 3
     - 41
     - 0.485
   * - 4
     - 5 to 7
     - 4 to 6
     - 42
     - 0.906
   * - 5
     - 8 to 1,024
     - 7 to 1,023
     - 43
     - 0.781

Over every a from 0 to 128 and every R from 1 to 1,024, the applied correction
differs from the droop of N stages by at most 0.906/16 dB (0.057 dB) at N = 3,
at a = 128 and R = 7. The bound is 1.001/16 dB (0.063 dB) at N = 4 and
1.126/16 dB (0.070 dB) at N = 5. In the classes of a single R the error is the
rounding alone.

With the view's reference level REF (signed, 1/16 dB) and row step STEP (0 to
255, 1/16 dB), ``d = level + DC_c[a] - REF``, with c the class of the view's R.
The row is 0 if d < 0, 63 if d >= 64 * STEP, and ``floor(d / STEP)`` otherwise.
A STEP of zero therefore puts every hit at or above the reference in row 63.

2.8 Histogram
-------------

Bin k falls in display column ``c = ((k + 128) mod 256) >> 1``, so the spectrum
reads from the most negative frequency on the left, and bins 2c and 2c + 1 share
a column. Each hit increments the counter at (row, c) by one, saturating at 255.
A plane has 64 rows by 128 columns. Counters keep their values over records
until the plane is read out or cleared.

3. Memories
===========

Each view has one transform memory and four histogram banks, all of the macro
``sky130_sram_2kbyte_1rw1r_32x512_8``. Port 1 (read only) reads and port 0 writes,
so a macro does one read and one write every cycle. The uses are given in the
following table.

.. list-table:: Memory contents
   :header-rows: 1

   * - Macro
     - Words
     - Word format
   * - Transform memory
     - Bins 0 to 255 at words 0 to 255, delay line at words 256 to 511
     - Bin: e [31:28], re [27:14], im [13:0]. Sample: I [31:16], Q [15:0]
   * - Histogram bank b (0 to 3)
     - Counter (row, c) with c[1:0] = b at word {row[5:2], c[6:2]}
     - Counter at byte row[1:0]

The delay line holds the last 256 decimated samples, sample t at word
256 + (t mod 256), read one cycle before the first bin update of sample t and
rewritten with z[t] afterwards.

4. Histogram update
===================

Each bank has its own read-modify-write pipeline, so the update loop stays
inside the bank. A hit is broadcast through a register to the four banks of its
view, and only the bank with b = c[1:0] acts on it. The bank's stages are given in
the following table, where edge E0 is the rising edge at which the read address
is taken.

.. list-table:: Bank pipeline
   :header-rows: 1

   * - Edge
     - Action
   * - E0
     - Port 1 takes the word address
   * - E1
     - The read word is registered, with no logic in front of the register
   * - E2
     - The counter byte, or the bypass value, is incremented with saturation
       and registered in the write register
   * - E3
     - Port 0 writes that byte alone (one bit of the write mask)

The SRAM delivers read data after the falling edge, and clk_core is a divide by
three of the ADC clock, so its high phase can be 4 ns or 8 ns. The read word is
therefore only registered at E1, and the increment takes a whole cycle. A hit one
cycle behind a hit to the same counter reads the word before the first write
lands, so it takes the first hit's value from the write register instead. The
address comparison for that bypass is made one cycle early.

The transform sends bins in order, so hits one cycle apart lie in one column or
in adjacent columns, and hits two to six cycles apart lie in columns one to
three apart, which are in other banks. A bank therefore sees at most two hits in
consecutive cycles and then none for six cycles, so port 1 never reads a word in
the cycle in which port 0 writes it, and no hit other than the one just behind
needs a bypass. The bank asserts both facts. A view takes one hit every cycle
with no stall, however the hits repeat.

A readout beat reads the same word from all four banks and takes one counter
from each. A word is written to zero through port 0 after the last of its four
rows has been read. No hits are in flight during a readout.

5. Record flow and throughput
=============================

5.1 Pacing
----------

The record port takes samples into a register slice next to the pins, and a
sample leaves the slice only when every enabled view can take it. Each enabled
view counts its samples modulo 2R. The sample that completes a decimated sample
needs a credit, of which a view has two at the start of a record and gets one
back each time its transform starts a decimated sample. The transform's input
buffer holds two decimated samples, so it can never overflow.

Where 2R is 257 or more, a view's decimated samples come at least 257 cycles
apart, one later than the transform needs, so the credit never runs out and the
port takes one sample a cycle. Where 2R is below 257, the credit runs out after
the first two decimated samples, and from then on the view takes the sample
that completes a decimated sample once a credit comes back. The transform then
starts a new decimated sample every 257 cycles and finishes a spectrum every 257
cycles. With two views at different R the slower one paces the port, and the
other finishes a spectrum every 2R of the paced sample rate.

5.2 Record, drain and commands
------------------------------

The core control runs one activity at a time: the bank clear after reset, a
record, the drain after a record, or one command. A record starts when its first
sample is waiting and the settings fetch for it has ended. It ends when the
sample with rec_tlast has left the register slice, and the drain ends when both
views hold no sample, spectrum or hit. The record-done event is raised then. A
command starts only between records, after the drain.

5.3 Throughput figures
----------------------

The testbench measures two figures on the record port. spectrum_interval_cycles
is the longest interval between finished spectra of either view while both
views run at the same R with 2R below 257, and must be at most 257.
record_stall_cycles is the number of cycles with rec_tvalid high and
rec_tready low from a record's first accepted sample to its last, while every
enabled view has 2R of 257 or more, and must be zero.

6. Units
========

The units are listed in the following table in data-flow order. The cell
figures are those of the first synthesis.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Instances
     - Function
   * - record_in
     - 1
     - Port register slice, pacing by the enabled views' credit
   * - fs4_mixer
     - main
     - Multiply by 1, -j, -1, j
   * - nco_mixer
     - zoom
     - 32-bit phase accumulator, quarter-wave table, 12 x 16 complex mixer
   * - cic_decimator
     - 2 per view
     - CIC_STAGES stages, R from 1 to 1,024, carry-pipelined integrators
   * - halfband_decimator
     - 1 per view
     - 19 taps, decimate by two, one time-shared multiplier
   * - sliding_dft
     - 1 per view
     - Damped sliding DFT, 256 bins, one bin a cycle
   * - log_row
     - 1 per view
     - Power, logarithm, droop correction by bin and R, row 0 to 63
   * - hist_bank
     - 4 per view
     - Counter read-modify-write with bypass, readout and clear ports
   * - readout
     - 1
     - Raster read and clear, AXI4-Stream master
   * - apb_regs
     - 1
     - Register file in pclk, register side of the crossings
   * - core_control
     - 1
     - Bank clear, settings fetch, record and command sequencing, core side of
       the crossings

SRAMs, clock gates and synchronizers are behind the wrappers sram_512x32,
clock_gate (sky130_fd_sc_hd__sdlclkp_4) and sync_bit. Each view has its own
clock gate. Its enable is computed in ungated logic and is on while the banks
are cleared, while any sample or hit of the view is in its pipeline, while the
view is enabled and a record is running, and while its plane is read out.

7. Clocks, resets and modes
===========================

The clocks and modes are given in the following table.

.. list-table:: Clocks and modes
   :header-rows: 1

   * - Item
     - func
     - shift
   * - clk_core
     - 12.0 ns, high 8.0 ns
     - 40.0 ns
   * - pclk
     - 20.0 ns, asynchronous to clk_core
     - 40.0 ns
   * - scan_en, test_mode
     - 0, 0
     - 1, 1
   * - Uncertainty, setup and hold
     - 3% of the period, 50 ps
     - 3% of the period, 50 ps

clk_core is the 250 MHz ADC clock divided by three, so its high phase is either
4 ns or 8 ns. The SRAMs give read data after the falling edge, so the functional
constraints place the fall at 8 ns, the later of the two. Every SRAM read word is
registered at the next rising edge with no logic in front, and every register is
on the rising edge, so no other path depends on the duty cycle. The shortest
phase, 4 ns, is four times the SRAMs' minimum pulse width of 0.98 ns.

Timing is signed off at ss_100C_1v60 for setup and at ss_100C_1v60 and
ff_n40C_1v95 for hold, with 5% OCV on cells and nets and 10% on the SRAMs, which
have a typical view only. Every SRAM figure is therefore an estimate.

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain, and test_mode bypasses both synchronizers.
Each crossing between the domains is a four-phase request and acknowledge on
levels, each level passing a sync_bit at the receiver, and each is bounded by a
maximum delay of one clk_core period. The behaviour at each reset is given in
the interface description.

8. Floorplan
============

8.1 Outline and regions
-----------------------

The outline is an L with its long leg along the south edge and the notch at
the north-east corner, where the control subsystem of the chip sits. The ten
SRAMs stand in slots of four columns. Rows r1 and r2 span the core, and row r3
holds two macros in the west leg. Two logic bands run across the core: band 1
between rows r1 and r2, and band 2, the spine, between rows r2 and r3, whose
east part lies under the notch.

The histogram banks of each view form a 2 x 2 cluster in rows r1 and r2, main
in the west half and zoom in the east half, and the two transform memories
stand in row r3 of the west leg. Row r1 is R0 and row r2 is MX, so that port 1
of every bank faces band 1, where the banks' update logic and the view's
log_row are placed. The east column of each cluster is mirrored (MY and R180).
The transform memories are MX, so that their read ports face the spine. No
macro is rotated by 90 degrees, and each macro's top edge lies on a multiple
of 6.9 um, the global router's grid, so that the row above it keeps its
vertical tracks. Every other unit is placed in the spine.

Because the SRAMs block met1 to met4, every net between the bands passes
through the column channels at row r2. The nets that join a terminal south of
row r2 with one north of it are counted on the floorplan database by
scripts/wiring_budget.tcl, and the channels at row r2 are sized against their
met2 and met4 tracks, 2.39 a micron at the global router's share. Channels
where macro pins face each other are 60 um wide, the channels along the core
edge 40 um and the north channel, which takes the write ports of the
transform memories, 60 um. Band 1 is sized at a starting density of 36% and
held at 45% during placement, the spine at 39%, and the column, south and
north channels are held at 20%. In the deep revision the notch's south edge
moves down by 4% of the block height, rounded up to whole rows, over the
notch's full width, and the east half of row r2 is lowered by band 1's share
of the banded cell area (19%) of that strip, rounded to the nearest step of
the 6.9 um macro grid.

Both revisions take a fixed room of 13.8 um, two steps of the macro grid,
from the south and north channels for band 2: rows r1 and r2 move down and
row r3 moves up by that room, while the die, the notch and the pins stay
where the channels' own widths put them. Band 2 is then 27.6 um taller in
the west leg and 13.8 um taller under the notch. On the global routes
without this room, band 2's worst cut in the west leg needed 756 of 831
horizontal tracks on met1 and met3 in the base revision and 784 of 827 in
the deep one, where the zoom transform no longer fitted under the notch and
the routes overflowed. On the same routes the worst cut of the south
channel used 46 of 101 such tracks and that of the north channel 88 of 152,
so after the change they have 66 and 117 tracks. Before the room the north
channel is 60.78 um and the south channel 40.32 um, the rules' 60 and 40 um
rounded up to the macro grid.

The readout pins on the east edge are centred between the spine bottom
without the room (966.00 um) and the deep revision's notch edge
(1226.72 um), a window that both revisions keep. The same scripts build both revisions from
the notch depth and the room. The derived sizes are given in the following
table, from the synthesis of run S4 (484,083 um2 of cells). The SRAMs are
683.10 x 416.54 um, and the core lies 4.60 um inside the die's west and east
edges and 5.44 um inside its south and north edges.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - base
     - deep
   * - Die
     - 3002.42 x 1784.32 um
     - 3002.42 x 1784.32 um
   * - Notch edge of the core, y
     - 1300.16 um
     - 1226.72 um
   * - South and north channel height
     - 26.52 and 46.98 um
     - 26.52 and 46.98 um
   * - Notch width at the die edge
     - 1486.72 um
     - 1486.72 um
   * - Band 1 and spine height
     - 87.16 and 363.16 um in the west, 87.16 and 347.96 um under the notch
     - 87.16 and 363.16 um in the west, 73.36 and 288.32 um under the notch
   * - Starting density of band 1 and the spine
     - 35.2% and 36.7%
     - 38.2% and 40.1%
   * - Starting utilization
     - 27.64%
     - 29.48%

Starting utilization is the synthesized cell area over the core area less the
macros. It misses the specified 42%. Three arrangements were built at 42% in
the same scripts (flow/floorplans.tcl: slots, views and bands), each with
every unit held in one band and a bounding box within 4,710,000 um2, and none
routed (global-route overflow of 360,653, 330,722 and 62,815 units): the ten SRAMs leave the logic about 29% of the core, and at 42% the
logic's wires need more met1 and met2 than the bands hold. The runs are
recorded with the floorplan runs.

8.2 Pins
--------

The pins are placed by edge, as listed in the interface description: the
record port, clk_core and rst_core_n on the west edge in met3, the readout on
the east edge below the notch in met3, the APB port, irq, pclk and presetn on
the notch's south-facing edge in met2, and scan and test on the south edge in
met2. In the deep revision the west, east and south pins keep their positions
and layers, and the notch pins keep their order and layer and move down with
the edge.

8.3 Power grid
--------------

The grid has met1 rails and met4 straps, and the met4 straps are the block's
supply pins (VPWR and VGND), where the chip's met5 grid lands. No shape is above
met4, and signals are routed on met1 to met4. The SRAMs' supply rings are
fenced by their own obstructions on met1 to met4, except in the lanes of the
met4 ring stripes. Each of the four met4 ring stripes of an SRAM (vccd1 on
VPWR, vssd1 on VGND) therefore runs on in its own lane as a stub of the same
width, 16 um out of the macro's top and bottom edges, where it crosses at least
two met1 rails of its net and takes the straps' via stack at each. The vccd1
stubs pass over the vssd1 met3 ring on met4. Straps are kept 1 um clear of the
stubs, so a strap that would meet one is cut back. The SRAMs' signal pins lie
on met4 along the same two edges, so the straps also stop 5 um short of each
macro's top and bottom edge, which leaves the pins' wires room to leave on
met4 and drop to met3. The ring stripes are not block pins, so the rings draw
their current through the block's own grid.

9. Test structures
==================

Full scan has eight chains stitched by location, seven on clk_core and one on
pclk. No chain mixes clocks or ends on a synchronizer's first stage. The view
clock gates take scan_en as their test enable, and test_mode holds the SRAM
chip selects off and bypasses the reset synchronizers.
