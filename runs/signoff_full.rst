Whole sign-off of the frozen RTL (so_signoff3, and so_signoff1 before it)
==========================================================================

so_signoff3
-----------

Run: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clone of commit 099b394, whose RTL is frozen at
commit 15d1d52 and whose flow has the two ECO stages on sign-off's parasitics (eco_signoff_parasitics.rst).
The stages from synthesis to global route were those of so_signoff1, whose inputs are unchanged (the
stages are redone only when the content of their inputs changes); the stages from the route stage to
the GDS were built in the clone by ``make route`` on commit 9be0961, whose flow files equal those of
099b394. It then ran ``signoff run signoff/malatya_vpc.toml -j 8 --record`` in full, both modes and all
three corners, and the own checks on the routed layout. The hand-off DEF (SHA-256 3347fed9...) is the
same file as that of the CI dry run of commit 099b394, which built every stage from an empty build
folder. The block is flat, so this timing is its flat timing.

Verdict
~~~~~~~

::

    SIGNOFF PASS malatya_vpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

signoff/pending holds no row. The record check was not applicable in this run, since ``--record`` wrote
the new baseline (runs/signoff.csv, 18 figures) instead of comparing; so_record5 below compares the
figures against it. The own checks of scripts/signoff.sh all passed, and ``make signoff`` ended with
exit 0. Excerpts of the report are in signoff_excerpt.txt beside this record.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, size, placement, structure, grid, antenna, crossings, equiv, macros, parasitics, corners, exceptions, constrained, clocks, sdc, gatesim, rtl, power, ir, routing, mutants, lvs
     - pass
   * - slack
     - pass (39 of 39 items): setup at the slow corner +0.249 ns, typical +1.912 ns, fast +2.483 ns; hold at the fast corner +0.092 ns, typical +0.175 ns, slow +0.268 ns; shift setup +16.202 ns at the slow corner; recovery and removal met
   * - electrical
     - pass (19 of 19 items): no slew, capacitance or fanout miss in either mode at any corner
   * - drc
     - pass: the kit's decks find nothing in the GDS (862 rules, 6,087 s); the SRAM macros are black boxes, and density was not checked
   * - goals
     - pass: bench_tone_cycles 512, at most 512
   * - frozen, rebuilt, levels, faults
     - not applicable (nothing frozen, no rebuilt view, no hardened block, no fault listed)
   * - record
     - not applicable: the run wrote the baseline

Main figures: coverage 98.3% of lines and 98.0% of branches; mutants 27 of 30 and 18 of 20 in control
logic (survivors in mutants.rst); 88,257 synthesized cells in the sign-off's count, 107,076 placed
without fill, 1.467 mm2 of cell area, 69.6% of the core with macros; wire length 6.05 m, 755,224 vias;
power 121.68 mW on the workload at the typical corner (17.90 mW clock, 20.87 mW macros, 0.021 mW
leakage), with the activity of a run without cell delays; static IR drop 0.097% on VDD and 0.180% on
VSS, fed over the 22 TopMetal1 pin shapes of each net.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Own check
     - Result on the routed layout
   * - Floorplan and scan targets
     - pass: starting utilization 0.620, aspect 1.300, 0.696 placed without fill, 11 macros in their rows and orientations, no cell within 4 um of a macro, 195 pins on their edges, 8 chains of 1,110 to 1,111 flops, signals on Metal2 to Metal5
   * - Four-state reset
     - pass: ``in_ready``, ``out_valid``, ``out_first``, ``out_last``, ``cfg_err`` and ``scan_out`` known after reset on the routed netlist
   * - Scan shift
     - pass: 256 pattern bits out of each of the eight chains
   * - Idle power ratio
     - pass: 11.93% (14.386 of 120.579 mW of standard-cell power, typical corner, parasitics of this run)

so_record5
~~~~~~~~~~

Run: ``signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions,record`` on
commit e00a4d4, which holds the new baseline, and the same layout: record 19 of 19 items passed (every
figure within 2% of the baseline, a slack within 2% of the period), with bench, size, placement,
routing, power, slack, constrained and exceptions passing, ``SIGNOFF PARTIAL`` as ``--only`` gives.

so_signoff1
-----------

Run: ``make signoff THREADS=8`` on commit b3cc452, the same RTL and the flow without the ECO stages
(routed DEF SHA-256 64ce2a63...). It ended ``SIGNOFF FAIL`` with 27 checks passed, the record check
failed for want of a baseline, and slack and electrical open on the rows of signoff/pending: setup at
the slow corner -1.177 ns (103 of 18,945 endpoints), recovery at the slow corner -0.692 ns (37 of 648
endpoints), slew 52 pins over 2.507 ns (worst 3.131 ns) and capacitance one pin at 622.6 fF against
600 fF at the slow corner in each mode. Hold at the fast corner was +0.097 ns, typical setup +1.556
ns, power 122.16 mW, static IR drop 0.21% on VDD and 0.35% on VSS, DRC 7,030 s with nothing found.
The own checks passed (idle power ratio 11.89%). Those misses led to the ECO stages.
