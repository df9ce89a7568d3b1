Trial: BIST read OR and chains ending on reset registers (not adopted)
======================================================================

Runs: ``make route`` on a trial branch from commit 8620471 with two changes, the BIST read words joined in an OR (each bank wrapper clears its word when another macro is read, so no select crosses the die) and scan chains cut only after a register with a reset, followed back from each flop's reset pin through the buffers and inverters of a repair to a tie cell. The function checks ran on the trial RTL.

The bench passed all twelve runs and the mutant check passed (so_bor_mut), with one new control survivor in the wrapper's clear (``~bist_sel & bist_re`` inverted), which was not analysed further. Of the 8,093 scan flops, 7,501 have a tied reset and 592 a real one, so every chain could end on a reset register.

The routed layout came out much worse in the flow's own timing, so the trial was not adopted and the layout of commit ab0f0fc stays the reference:

.. list-table::
   :header-rows: 1

   * - Layout
     - WNS, slow (ns)
     - TNS (ns)
     - Failing endpoints
     - Worst paths
   * - commit ab0f0fc
     - -1.281
     - -15.55
     - 43
     - BIST read select, run enable into the combiner's gate
   * - trial
     - -2.789
     - -771.54
     - 2,139
     - BIST read data register, run enable into the output link's stream registers, shadow bank read data

Diagnosis, as far as it went: the BIST OR removed the select but the join still ends at one register far from some banks, and the new chain order moved the stitched scan nets, after which placement repair put the output link's registers and the run-enable tree in other places. We did not separate the two causes, because each trial costs a full flow and sign-off run. Sign-off was not run on the trial layout. The next attempt takes the two changes one at a time, with the BIST read data register placed at the south pins.
