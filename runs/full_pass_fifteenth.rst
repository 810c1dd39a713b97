..
   -----------------------------------------------------------------------------
   full_pass_fifteenth.rst : run R34, both revisions rebuilt from R33's flow
   -----------------------------------------------------------------------------

=====================================================================
Run R34: both revisions rebuilt from an empty build folder
=====================================================================

Run R33's databases were lost with the machine that held them
(``runs/full_pass_fourteenth.rst``, section 7). Run R34 builds both
revisions again from an empty build folder, in one clone of commit e6f99c3,
whose flow and RTL are those of R33 (commit 2238a8b; the only change since
is in comments of ``flow/eco_antennas.tcl`` and ``flow/post_grt.tcl``).
Synthesis ran once, from 19:34 UTC, 30 December, and took about 2.5 minutes;
from 19:37 UTC the base revision runs on seven threads (cores 0 to 6) and
the deep revision on eight (cores 7 to 14), each to its final layout
(``make -f flow/flow.mk flow-final``).

1. Up to the detailed route
===========================

Every stage repeated R33's figures where both were read: at the end of the
global-route stage setup at ss +1.056 ns (base) and +0.042 ns (deep), hold
at ff +0.150 and +0.148 ns, 5 and 78 slew violations, 60 and 48 buffers at
SRAM inputs, clk_core's leaf groups spread 2.371 to 1.561 ns (base) and
3.506 to 2.902 ns (deep) by the balance. The tree stage took 12 min 30 s
(base) and 12 min 42 s (deep), the global-route stage 50 min and 59 min.

.. list-table:: Detailed route, 21 rounds
   :header-rows: 1

   * - Figure
     - Base
     - Deep
   * - Violations after each round
     - 57,036 / 33,762 / 31,402 / 11,134 / 4,612 / 2,600 / 1,675 / 1,307 /
       1,030 / 577 / 320 / 183 / 76 / 56 / 49 / 48 / 48 / 48 / 12 / 10 / 10
     - 63,158 / 39,028 / 37,640 / 16,975 / 8,446 / 5,823 / 4,456 / 3,560 /
       2,985 / 2,258 / 1,405 / 818 / 577 / 500 / 487 / 373 / 279 / 495 /
       253 / 151 / 106
   * - Time, threads
     - 2 h 55 min, 7 (R33: 1 h 44 min)
     - 5 h 15 min, 8 (R33: 3 h 6 min)

Each revision's route repeats R33's round by round, to its 10 and 106
violations; both runs' figures are the same at the same thread count, and
on this machine the rounds took about 1.7 times as long.

2. Base revision, first ECO round
=================================

The ECO's check on the detailed route repeated R33's: the stale wires of 18
nets taken off, 69 nets over the antenna rule, 14 buffers at SRAM inputs,
266 cells touched, 101 clock nets beside them and 293 nets routed again.
Its first ECO route went 4,662 / 1,511 / 1,330 / 1,077 / 993 / 898 / 808 /
723 / 581 / 520 / 318 / 317 / 176 / 124 / 117 / 117 / 39 / 39 / 5 / 5 / 5
(R33's record: 4,058 after round 0, the same figures from round 1), and
its antenna rounds began at 02:20 UTC. The deep revision's ECO began at
about the same time.

3. Probe P35: the antenna repair on a routed layout
===================================================

R33's antenna rounds each began a detailed route again at 1,000 to 2,000
violations for a few nets' diodes (``runs/full_pass_fourteenth.rst``,
section 4), and the flow's own antenna round of run R23 moved 226 cells.
A probe loaded R34's base ``5_route.odb`` by itself, took the fill cells
out and set up the legalization as the flow does (``flow/pre_legalize.tcl``),
and ran the ECO's antenna repair (``repair_antennas -ratio_margin 30``) on
one thread, to count what the repair changes. Two first tries stopped in
the repair's own diode placement (DPL-0036), the first without that set-up
and the second with the fill cells still in.

.. list-table:: Antenna repair on R34's base detailed route, every cell free
   :header-rows: 1

   * - Figure
     - Value
   * - Nets over the rule (the antenna checker); the repair's own count
     - 69 nets, 86 pins; 137 violations (GRT-0012)
   * - Diodes placed; cells that were there moved
     - 364; 0
   * - Nets of two pins or more without wires, before and after
     - 0; 154
   * - Placement check after the repair
     - fails: padding of 3 sine-table cells (DPL-0011)
   * - Nets over the rule after it, on the wires left
     - 0
   * - Time
     - 120 s

The repair moves no placed cell, so that cause of the antenna rounds'
restart counts is ruled out for this layout. It takes the wires off 154
nets, more than twice the 69 that the checker lists, and each is then
routed again from its guides; why the other 85 lose theirs was not read.
With every placed cell locked, the same repair stopped in its own diode
placement (DPL-0036, detailed placement failed), so locking the cells is
not a way to run it.

4. Open at the time of writing
==============================

- R34's base revision is in the antenna rounds of its first ECO round and
  its deep revision in its first ECO round; neither has a final layout or a
  sign-off verdict.
  Going by R33, the ECO's antenna rounds are expected to raise the base
  revision's violations again; the deep revision's detailed route took
  5 h 15 min on this machine.
- Why the antenna repair takes the wires off 154 nets for 69 over the rule,
  and whether that makes the antenna rounds' routes begin again at 1,000
  to 2,000 violations (probe P35).
