..
   -----------------------------------------------------------------------------
   synthesis_cic_stages.rst : first synthesis and the choice of CIC_STAGES
   -----------------------------------------------------------------------------

==========================================
Run S1: first synthesis and CIC_STAGES
==========================================

The whole top was synthesized with the flow's settings (``make flow-synth``,
hierarchical Yosys with read_slang, ABC area script, no full-adder map) at
CIC_STAGES = 4 and again at 3. The cell counts per unit, all instances
together, are given in the following table. Cells are standard cells and the
SRAM wrappers' few glue cells, and area excludes the ten SRAMs (2.845 mm2).

.. list-table:: Cells per unit
   :header-rows: 1

   * - Unit
     - Instances
     - Cells at 4
     - Cells at 3
     - Area at 3, um2
   * - cic_decimator
     - 4
     - 23,052
     - 13,781
     - 105,400
   * - sliding_dft (with twiddle_table)
     - 2
     - 24,414
     - 25,165
     - 144,100
   * - halfband_decimator
     - 2
     - 8,421
     - 8,397
     - 84,300
   * - log_row (with log_tables)
     - 2
     - 8,154
     - 8,126
     - 50,600
   * - nco_mixer (with nco_sine_table)
     - 1
     - 4,946
     - 5,052
     - 28,500
   * - hist_bank
     - 8
     - 3,084
     - 3,084
     - 29,900
   * - readout
     - 1
     - 929
     - 930
     - 10,900
   * - fs4_mixer, apb_regs, core_control, record_in, pacing,
       synchronizers, clock gates, SRAM wrappers, top
     -
     - 2,275
     - 2,185
     - 20,600
   * - Total
     -
     - 75,275
     - 66,720
     - 474,600

The plan estimated 38,000 cells at 11.8 um2 each, about 0.45 mm2. The area
came out within 6% of that, but the count is 1.75 times higher, because the
area-oriented mapping builds the datapath from small two-input cells (7.1 um2
on average). The CIC decimators move the count most, as expected: each stage
adds about 2,300 cells over the four instances. CIC_STAGES = 3 is the nearest
to the planned count within the accepted 3 to 5, so it is the design's value.
The reference model and the cases follow it.

The locked cell ceiling is 76,000, and the sign-off's size check allows 1.5
times that for the synthesized netlist, so both counts are within the limits.
