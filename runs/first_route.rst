First routed layouts
====================

Runs: ``make route`` and ``signoff run --only placement,electrical,slack,clocks,routing`` on the RTL of commit 168b43a (86,669 synthesized cells) with the flow of commit 573b121 and its earlier states, 8 threads.

The first global routes read 5 to 11 ns short at the slow corner, far worse than placement. The banks block Metal1 to Metal4, so the only way north to south past a pair of banks is the west opening, but the placer's wire estimate drew straight lines over the pairs and through the 5 um gaps between banks. One run-enable net was estimated at 0.14 pF and routed at 0.74 pF. The placer also put whole lanes on the far side of a pair from their bank. We closed the gaps and the margin east of the pairs to routing below Metal5, placed the run-enable register where the three bands meet, fenced the 512x32 banks' read registers beside their pins and fenced each band's units for global placement only (with the fences left in, repair pushed buffers round the pairs and reached -106 ns). The global route then came to about 40 failing endpoints before the netlist changed.

Two paths could not close by placement and went back to the RTL: the normalizer's write bus into nine banks and the combiner's 8:1 pick of the lanes' results (commit 168b43a, see doc/plan.rst, Decisions beyond the architecture). After that, sign-off showed the BIST read multiplexer as the worst path::

    FAIL  slack        36 of 39 items passed
          setup/func/slow  -4.418 ns, u_bist.read_sel_q[1] -> u_bist.group_q[0][4]; 273 of 16891 endpoints, TNS -267.5 ns
          output_setup/func/slow  -0.499 ns, bist_rdata[6]; 2 of 88 endpoints
    FAIL  electrical   11 of 19 items passed   (slew: 80 pins at slow, worst 4.18 ns against 2.507)
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Change
     - Setup, func, slow (ns)
     - Electrical
   * - so_route
     - band fences, lanes in chain order
     - -3.589, 465 endpoints
     - fails, 48 ports without a buffer
   * - so_route2
     - port buffers, pin swaps in repair, 20% slew and capacitance margins
     - -4.043, 227 endpoints
     - 13 of 19 items
   * - so_route3
     - BIST gate beside its registers
     - -4.418, 273 endpoints
     - 11 of 19 items

The BIST read data went from the banks' pins through a multiplexer and across the die before its first register, and the BIST clock gate took its enable straight from the ``bist_en`` port. Commit b104390 registers each bank's BIST read data at its pins and gates BIST from the port register; the next run measures it. Hold was met at every corner (0.089 ns at fast), the clock tree put every bank 0.67 to 0.77 ns ahead of its registers at the slow corner after routing, the insertion delay was 2.28 ns at slow, and the router left no violation. The flow's own extraction reads about 2 ns better than sign-off on the long nets, because sign-off extracts the slow corner with maximum RC.

Not run on these layouts: DRC, LVS, antenna, grid, IR drop, power, equivalence and the gate-level simulations.
