..
   -----------------------------------------------------------------------------
   rtl_log_row_quotient.rst : RTL change after freeze, log_row quotient
   -----------------------------------------------------------------------------

=====================================================
Run S2: quotient registers of log_row hold live bits
=====================================================

1. Reason
=========

The rtl check of the first full sign-off (run R6) paired 12 of 8,108 netlist
registers with the wrong RTL bits. The two quotient registers of log_row were
six bits wide with constant low bits (four and two). Synthesis removed the
constant bits and numbered the rest from zero, so the netlist's
``quotient[7][2]`` stood for the RTL's ``quotient[7][4]``.

2. Change
=========

The two registers are replaced by ``quotient_high`` (two bits) and
``quotient_middle`` (four bits), which hold only the quotient bits that are
computed. The hit row is built from the same bits in the same order, so the
function does not change. This is the first RTL change after the freeze at
commit 0bbb1b5.

3. Checks
=========

The netlist was synthesized again (``make -f flow/flow.mk`` netlist target, 71
s) and now names ``quotient_middle[0]`` to ``quotient_middle[3]``. The function
checks were run on the new RTL with ``signoff run signoff/zoomraster.toml
--only lock,design,bench,coverage,mutants``.

.. list-table:: Function checks on the changed RTL
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - pass (2 and 14 items)
   * - bench
     - pass, 13 of 13 items, spectrum interval 257 cycles
   * - coverage
     - pass, 3 of 3 items
   * - mutants
     - pass, 2 of 2 items, three survivors (listed in the verification document)

The rtl check itself runs with the next full sign-off of the layouts.
