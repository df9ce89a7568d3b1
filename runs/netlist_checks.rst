Netlist checks on the routed layout
===================================

Runs: ``make check-idle-power``, ``make check-reset-x`` and ``make check-scan-shift`` on the routed layout of commit ab0f0fc (build/flow/final), the idle power with the typical-corner parasitics that sign-off extracted in so_layout1.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Idle power ratio
     - PASS, 6.88%: standard-cell power 7.905 mW in the drained idle window (53,305 to 55,539 ns) against 114.936 mW in the sustained window (18,085 to 42,997 ns) of the workload run; macros 35.316 and 0.002 mW
   * - Scan shift
     - PASS, 256 pattern bits out of each of the eight chains (1,011 and 1,012 flops) after exactly the chain length
   * - Four-state reset
     - FAIL, ``scan_out`` bits 0 to 6 unknown after the synchronized release; ``in_ready`` 1, ``out_valid``, ``out_first``, ``out_last`` and ``cfg_err`` 0

Earlier, the clock-tree netlist without parasitics gave an idle ratio of 3.80%. The routed figure is higher because the eleven BIST read registers and their flags now sit on the free clock, and because the clock tree's wires are extracted.

The reset check fails because seven chains end on data registers that have no reset, so in functional mode their ``scan_out`` follows an unknown register until data has flowed through it. The stitching must end each chain on a register with a reset (the item stands in signoff/pending as reset_x). Each check was seen to fail once on a broken input: a reset tied off in a copy of the synthesized netlist, a cut chain in a copy of the placed DEF, and the busy window passed as the idle one.
