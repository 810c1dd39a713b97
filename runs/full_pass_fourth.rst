..
   -----------------------------------------------------------------------------
   full_pass_fourth.rst : full pass on the changed RTL, base revision
   -----------------------------------------------------------------------------

==============================================================
Run R18: the changed RTL and flow, base revision to sign-off
==============================================================

Run R18 builds both revisions from synthesis with the RTL of run S3 (the view
clock gates take each view's busy level registered) and three flow changes:
the flow's constraints leave scan_en and test_mode free
(``constraints/flow.sdc``), reset tree leaves span at most 200 um, and the ECO
routes in a stage of its own and reads its SPEF for each corner. The outline,
floorplan and all other settings are those of run R17. Each revision runs on
seven threads (``make -f flow/flow.mk flow-final``). The base revision
reached its GDS and a full ``signoff run``; the deep revision was still in
detailed routing when this record was written.

1. Placement to detailed routing
================================

The following table compares the base revision's stages with run R14 and
R15, which built the same outline from the netlist before run S3.

.. list-table:: Base revision, R14 and R15 against R18
   :header-rows: 1

   * - Stage
     - R14 / R15
     - R18
   * - Core reset tree
     - 87 buffers in 4 levels
     - 152 buffers in 4 levels
   * - Setup slack of the main view's gate enable at global routing, ss
     - -2.70 ns
     - +2.24 ns
   * - Reset pins over the slew limit at global routing
     - 30
     - 0
   * - Global route overflow, met1 / met2 / met3 / met4
     - 360 / 1,351 / 282 / 164 (2,157)
     - 226 / 693 / 172 / 76 (1,167)
   * - Router violations after 8 and after 21 rounds
     - 1,683 and 432
     - 819 and 169
   * - ECO: touched cells, nets routed again, violations after 13 rounds
     - 1,095, 3,424, 580 (R17)
     - 1,198, 3,487, 224
   * - Nets over the antenna rule after the ECO
     - 108 (R17)
     - 97

The router's rounds were:

.. code-block:: text

   route  44,408  30,352  28,054  8,394  2,546  1,408  1,099  819  698  561  375
             241     187     186    183    182    161    199  172  172  169
   ECO    20,660   5,956   4,957  1,539    795    599    522  420  393  355  326
             263     224

The deep revision's global route overflowed on 7,960 edges (met2 5,091),
against 5,095 in R14. Its demand rose from 515,012 to 530,708 tracks, and the
cause was not analyzed in this run.

2. Repair of the scan enable paths
==================================

With scan_en free, its paths from the port to the 7,800 scan enable pins are
timed in the flow with the functional input budget of 4 ns. The tree stage
repaired 235 such endpoints (-0.89 ns to +0.07 ns), and the ECO found 315
with -1.57 ns left at the end of its repair. Sign-off never times these paths,
since both of its modes hold scan_en by case analysis, so the repair spent
there does not count, and it took effort from paths that do. A false path from
scan_en and test_mode in ``constraints/flow.sdc`` would keep the repair of
their nets' slew and capacitance and drop the timing repair. It has not been
tried.

3. Sign-off of the base revision
================================

``signoff run signoff/zoomraster.toml -D variant=base`` on the base
revision's final layout (``-j 7``, the pending list of run R17) passed 21
checks. Its verdict was FAIL only on the check ``record``, whose figures in
``runs/signoff.csv`` are R17's (setup -10.267 ns against -2.313 ns now). The
following table compares the figures with R17's, from the netlist before run
S3.

.. list-table:: Sign-off of the base revision, R17 and R18
   :header-rows: 1

   * - Check
     - R17
     - R18
   * - Setup, func, ss / tt / ff
     - -10.267 / +0.025 / +2.502 ns
     - -2.313 / +2.325 / +2.813 ns (100 endpoints at ss)
   * - Setup, shift, ss / tt / ff
     - +16.893 / +17.437 / +17.662 ns
     - +17.507 / +17.829 / +17.973 ns
   * - Hold, func and shift, ss / tt / ff
     - +0.223 / +0.024 / -0.008 ns
     - -0.129 / -0.147 / -0.107 ns (one endpoint)
   * - Recovery, func, ss
     - -1.457 ns
     - +5.661 ns
   * - Routing (sign-off's checker)
     - 561 violations, 61 shorts
     - 193 violations, 23 shorts
   * - DRC (the kit's deck)
     - 718 markers
     - 60 markers (m4.2 45, m4.1 12, m3.2 3)
   * - LVS
     - 9 shorts, 2,296 wire contacts at SRAM edges
     - 2 shorts, 10 wire contacts at SRAM edges, 0 opens
   * - Antennas
     - 108 nets
     - 97 nets
   * - Port-register skew of clk_core at ss, clock-pin slew at tt
     - 0.744 ns, 204.2 ps
     - 1.791 ns, 138.2 ps
   * - Static IR drop, worst rail
     - 0.89%
     - 0.89%
   * - Power on the workload, tt
     - 195.8 mW
     - 195.7 mW

The main view's gate enable no longer limits setup. The worst setup path
at ss now runs from a flop of the main view's mixer to the scan input of a CIC
flop, through an ECO buffer (load_slew2929, clkbuf_1) that drives 694 fF with
12.8 ns of slew:

.. code-block:: text

   main_view/mixer_select.mixer/mixed_q[8]/CLK          5.788 ns
   main_view/mixer_select.mixer/mixed_q[8]/Q            6.683
   load_slew2929/X (clkbuf_1, 694 fF)                  15.476
   main_view/cic_q/differentiate[1].lane[5].value[1]/SCD   16.806
   slack                                               -2.313

Of the 43 pins over the capacitance limit at ss, 16 are outputs of buffers of
strength 1 or 2 (clkbuf_1, clkbuf_2) that the ECO inserted. The ECO's repair times the nets that it
creates by wire-load estimates (EST-0027), so it took those buffers for
enough. One routing short still joins VPWR and VGND through a signal net
(main_view/bank1/_049_), beside the SRAM of the main view's bank 1. The
port-register skew rose because one port register's clock
(main_view/bank3/word_data[28]) arrives at 7.175 ns against a mean of 5.384
ns; the cause was not analyzed.

``runs/zoomraster_base_r18_routed.png`` is the base revision's final layout of
this run.

4. What failed or was not run
=============================

- The deep revision was in detailed routing at the end of this record, after
  a global route with 7,960 overflowing edges. It has no final layout or
  sign-off from R18.
- Setup at ss (-2.313 ns, 100 endpoints) and hold on one scan input (-0.147 ns
  at tt) fail in the base revision, and port-register skew of clk_core rose to
  1.791 ns. One routing short joins VPWR and VGND.
- ``flow/eco.tcl`` now leaves buffers of strength 1 and 2 out of the ECO's
  repair, for the ECO buffers above. The layout and sign-off of this record
  come from the ECO before that change.
- ``signoff/pending`` and ``runs/signoff.csv`` still hold R17's figures, the
  last pass in which both revisions were signed off.
