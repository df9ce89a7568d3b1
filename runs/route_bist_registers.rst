Routed layout with the BIST read registers at the banks
=======================================================

Runs: ``make route`` at commit ab0f0fc (RTL of commit b104390, 86,798 synthesized cells), then ``signoff run --only placement,routing,clocks,slack,electrical -j 8`` as so_layout1. The clean-checkout CI run of the same commit built the same layout.

Registering each bank's BIST read data at its pins and gating BIST from the port register removed the raw read data from the critical paths. Failing setup endpoints at the slow corner fell from 273 to 79 and TNS from -267.5 to -71.4 ns, but the worst path is still in the BIST read, now in the multiplexer that gathers the eleven registered words across the die::

    FAIL  slack        35 of 39 items passed
          recovery/func/slow_1p08V_125C: -0.85509 ns, u_reset_sync.sync_q -> g_lane[2].u_lane.wr_addr_q[7]/RESET_B; 10 of 601 endpoints
          setup/func/slow_1p08V_125C: -4.1582 ns, u_bist.word_sel_q[3] -> u_bist.bist_rdata[26]/D; 79 of 17365 endpoints
          output_setup/func/slow_1p08V_125C: -0.015942 ns, u_bist.bist_rdata[11] -> bist_rdata[11]; 2 of 88 endpoints
          setup/func/typ_1p20V_25C: -1.0676 ns, u_bist.word_sel_q[3] -> u_bist.bist_rdata[26]/D; 3 of 17365 endpoints
    FAIL  electrical   13 of 19 items passed   (slew: 79 pins at slow, worst 3.43 ns against 2.507)
    PASS  placement    3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - so_route3 (before)
     - so_layout1 (after)
   * - Setup, func, slow (ns)
     - -4.418, 273 endpoints
     - -4.158, 79 endpoints
   * - TNS, func, slow (ns)
     - -267.5
     - -71.4
   * - Setup, func, typ (ns)
     - -0.821
     - -1.068
   * - Setup, func, fast (ns)
     - +0.496
     - +0.915
   * - Hold, fast (ns)
     - +0.089
     - +0.019
   * - Setup / hold, shift (ns)
     - +13.30 / +0.089
     - +16.21 / +0.019
   * - Placed cells without fill
     - 102,114
     - 104,351
   * - Cell area (mm2)
     - 1.361
     - 1.398
   * - Core (um)
     - 2218.08 x 1704.78
     - 2225.28 x 1708.56
   * - Clock latency, slow (ns)
     - 2.28
     - 2.28
   * - Banks ahead of the mean register arrival, slow (ns)
     - 0.67 to 0.77
     - 0.68 to 0.78
   * - Router violations
     - 0
     - 0

Diagnosis: the eleven wrapper registers sit at their banks, spread over 2.2 x 1.7 mm, and one select (``word_sel_q``) drives a multiplexer tree whose inputs come from every corner. Signoff extracts the slow corner with maximum RC, which reads these long nets about 2 ns slower than the flow's own extraction (-1.28 ns there). The remaining slew and capacitance misses are on the same long nets and on repair buffers left after routing. The recovery miss is the synchronized reset into lane 2's new write registers.

Next fix, not made in this run: gather the BIST words as an OR of words that each bank already clears unless it was read, with no select crossing the die, and put the ``bist_rdata`` register at its south pins. The reset tree needs its recovery repaired in the clock-tree stage.

Not run: DRC, LVS, antenna, grid, IR drop, power, equivalence and the gate-level simulations.
