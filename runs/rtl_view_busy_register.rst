..
   -----------------------------------------------------------------------------
   rtl_view_busy_register.rst : RTL change after freeze, view clock enables
   -----------------------------------------------------------------------------

====================================================================
Run S3: the view clock gates take each view's busy level registered
====================================================================

1. Reason
=========

The setup check at the main view's clock gate failed at the slow corner by
2.44 ns in the flow's report after global routing (run R14) and by 10.271 ns
at sign-off (run R15, base revision, ``signoff run`` timing of the func mode
at ss_100C_1v60). All 21
failing endpoints of that corner are behind this gate. The path at sign-off:

.. code-block:: text

   clock clk_core, gate clock pin (trunk)                    1.95 ns
   main_view/bank3/word_hit/CLK (leaf of the gated tree)     5.87 ns
   bank busy, view busy (OR over the view's units)          12.27 ns
   control/_913_ (a211o, the enable)                        13.68 ns
   main_gate/gate_cell/GATE                                 21.90 ns
   required (next edge at the gate, setup 1.97 ns)          11.63 ns

The gate is clocked from the trunk, about 4 ns ahead of the registers that
launch the view's busy level, and that level is an OR over registers spread
across the view. After global routing, before any ECO buffer, the same
enable arrived at 15.16 ns against 12.72 ns required.

2. Change
=========

``core_control`` registers each view's busy level, and each gate's enable
takes the registered level in place of the present one:

.. code-block:: text

   main_clock_enable = main_plane_active || main_busy_registered
                       || (main_enabled && record_running)

The enable's other terms are registers of the sequencer beside it, so each
enable now starts at a register clocked from the ungated tree and passes one
gate. The busy level itself still reaches the sequencer in the same cycle,
for the drain state, where it has a full cycle.

The function does not change if the registered level differs from the
present one only in cycles in which the enable's other terms hold: both
enables then equal the old ones in every cycle. An assertion in
``core_control`` checks exactly that in every bench run. It is a check of
the runs made, not a proof over all inputs.

3. Checks
=========

The assertion was seen to fail on a bad input: with the drain state made to
wait for the zoom view alone (``if (!zoom_busy)``), it failed in two of the
13 bench runs (``signoff run --only bench``: commands and reset_apb), and the
readout-start assertion failed in four more.

The function checks ran on the changed RTL with ``signoff run
signoff/zoomraster.toml --only lock,design,bench,coverage,mutants`` (lock not
applicable in that tree).

.. list-table:: Function checks on the changed RTL
   :header-rows: 1

   * - Check
     - Result
   * - design
     - pass, 14 items
   * - bench
     - pass, 13 of 13 items, spectrum interval 257 cycles, no record stalls
   * - coverage
     - pass, lines 99.47%, branches 98.71%
   * - mutants
     - pass, 28 of 30 and 20 of 20 in control logic; survivors listed in the
       verification document

The netlist was synthesized again, and the base revision was placed, given
its clock tree and routed globally with it (run R18, ``make -f flow/flow.mk``
on seven threads, together with the flow changes of the same pass). The
enables' setup slack at ss was read in one OpenROAD session for each
database, with the slow Liberty, the functional SDC and parasitics estimated
from the global routes:

.. list-table:: Clock-gate enables at global routing, ss
   :header-rows: 1

   * - Gate
     - Before (run R14)
     - After (run R18)
   * - main_gate
     - -2.70 ns
     - +2.24 ns
   * - zoom_gate
     - +1.48 ns
     - +5.52 ns

The enable net still reaches the gate with 4.2 ns of slew from an a211o_1 at
that stage, which the ECO's repair is left to size. The layouts signed off
in run R17 predate this change, so the rtl and equiv checks of the next full
pass are the first on it.
