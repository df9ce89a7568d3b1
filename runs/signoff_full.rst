Whole sign-off of the frozen RTL (so_signoff1)
==============================================

Run: ``make signoff THREADS=8`` in a clean clone of commit b3cc452, whose RTL is frozen at commit 15d1d52. It rebuilt the block from synthesis to GDS, ran ``signoff run signoff/malatya_vpc.toml -j 8`` in full, both modes and all three corners, and then the own checks on the routed layout. The routed DEF is the same file (SHA-256 64ce2a63...) as that of the CI dry run of the same commit and of a rerun of the flow in the working tree, since the flow repeats exactly at eight threads. The block is flat, so this timing is its flat timing.

Verdict
-------

::

    SIGNOFF FAIL malatya_vpc (not signed off): 27 passed; failed: record; open: slack, electrical;
    not applicable: frozen, rebuilt, levels, faults

The one failed check is the record check, which found no baseline in runs/signoff.csv (``run once with --record, and commit it``). The baseline was then written by ``signoff run --only bench,size,placement,routing,power,slack --record`` on the same clone (run so_record1), and runs/signoff.csv was committed. A second run of the checks that give its figures, with the record check and without ``--record``, on commit 14c306d and the same layout (run so_record2), passed the record check (15 of 15 figures within 2%). The whole ``make signoff`` was not run again after that, since the decks alone took 7,030 s.

Apart from the record check, every failing item stands in signoff/pending, so slack and electrical end OPEN. The block is not signed off. Excerpts of the report are in signoff_excerpt.txt beside this record.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, size, placement, structure, grid, antenna, crossings, macros, parasitics, corners, equiv, exceptions, constrained, clocks, sdc, mutants, gatesim, power, rtl, ir, routing, lvs
     - pass
   * - drc
     - pass: the kit's decks find nothing in the GDS (3 of 3 items, 7,030 s); the SRAM macros are black boxes, and density was not checked
   * - slack
     - open: setup at the slow corner -1.177 ns (103 of 18,945 endpoints, 32.40 ns in all), recovery at the slow corner -0.692 ns (37 of 648 endpoints); every other slack item passes, hold +0.097 ns at the fast corner, shift setup +16.181 ns
   * - electrical
     - open: slew at the slow corner 52 pins over 2.507 ns (worst 3.131 ns) and capacitance one pin at 622.6 fF against 600 fF, in each mode
   * - frozen, rebuilt
     - not applicable (the configuration freezes nothing and lists no rebuilt view)
   * - levels, faults
     - not applicable (no hardened block; no fault is listed)
   * - goals
     - pass: bench_tone_cycles 512, at most 512
   * - record
     - error: no baseline in runs/signoff.csv (written afterwards, see above)

Main figures: coverage 98.3% of lines and 98.0% of branches; mutants 27 of 30 and 18 of 20 in control logic (survivors and their analysis in mutants.rst); 106,389 cells placed without fill, 1.454 mm2 of cell area, die 3,949,009 um2; static IR drop 0.21% on VDD and 0.35% on VSS, fed over the 22 TopMetal1 pin shapes of each net; power 122.16 mW on the workload at the typical corner, with the activity of a run without cell delays.

Own checks
----------

scripts/signoff.sh ran them after the sign-off; ``make signoff`` then ended with an error, from the sign-off's FAIL verdict on the record check.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result on the routed layout
   * - Floorplan and scan targets
     - pass: starting utilization 0.620, aspect 1.300, 0.693 placed without fill, 11 macros in their rows and orientations, 195 pins on their edges, 8 chains of 1,110 to 1,111 flops, signals on Metal2 to Metal5
   * - Four-state reset
     - pass: ``in_ready``, ``out_valid``, ``out_first``, ``out_last``, ``cfg_err`` and ``scan_out`` known after reset on the routed netlist
   * - Scan shift
     - pass: 256 pattern bits out of each of the eight chains
   * - Idle power ratio
     - pass: 11.89% (14.397 of 121.068 mW of standard-cell power, typical corner, parasitics of this run)

The idle ratio rose from 6.88% (routed netlist of commit ab0f0fc) to 11.89%, because about 820 registers now run on the free clock: the BIST registers in each bank wrapper, the three BIST hubs and joins, the shadow bank write registers and the reset release registers. It stays under the 15% limit.

What failed and why
-------------------

The setup and recovery misses sit in the south band, between the south edge and the shadow banks, where the output link, the BIST unit, the shadow banks' read registers and the BIST south hub and join share a band of 113 um (runs/route_reset_bist_hubs.rst gives the paths). The slew and capacitance misses are long nets round the macro rows that the routed repair left: only Metal5 crosses a macro row, and it runs east to west, so a buffer tree that crosses a pair of rows north to south goes round through the west opening. A taller south band was tried and made the other bands worse.

Not covered by this run: the stricter antenna deck for nets into the SRAM macros, whose LEF carries no antenna figures (check_antennas passes, and the kit's deck is part of drc); gate-level timing simulation with delays (gatesim runs without cell delays); reset behaviour in the rtl proof, which holds scan_en at 0 and rests 1,178 of 30,134 compare points on 20,000 random cycles.
