Trial synthesis at LANES = 8
============================

Run: ``make synth`` on the RTL of commit a36d1c7, slow corner Liberty, technology LEF for wire loads, registers kept.

The block came out at 84,345 cells and 1.090 mm2 of cell area, against the 105,000 cells and 1.9 mm2 that the requirements estimated. A lane with its bank logic is 6,734 cells, where about 9,000 were expected, and the front end (reciprocal and normalizer) is the largest single part.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2)
   * - ``g_lane[l]``, each of eight
     - 6,734
     - 497
     - 83,615
   * - ``u_norm``
     - 12,689
     - 1,565
     - 179,614
   * - ``u_recip``
     - 11,387
     - 621
     - 131,936
   * - ``u_combine``
     - 1,835
     - 307
     - 29,481
   * - ``u_bist``
     - 1,092
     - 216
     - 19,523
   * - ``u_out_link``
     - 1,088
     - 269
     - 20,563
   * - ``u_in_link``
     - 908
     - 217
     - 16,707
   * - ``u_array``
     - 587
     - 163
     - 11,875
   * - ``u_cfg``
     - 326
     - 101
     - 6,999
   * - rest (top, row bank wrapper, reset synchronizer, stall)
     - 561
     - 3
     - 4,728
   * - all cells
     - 84,345
     - 7,438
     - 1,090,345
   * - macros
     - 11
     -
     - 1,222,083

Decision: LANES stays at 8. Four lanes would remove about 27,000 cells and land near 57,000, further from the planned size, and would double the tone time to 1,024 cycles. The documents now carry the measured size; the core was sized from it for 62% utilization (cells and macros over the core), which gives 2202.24 x 1693.44 um instead of the 2.56 x 1.97 mm of the estimate.
