Release 1.1 sign-off from an empty build (so_release11), with the CI dry run
===========================================================================

Runs
----

* so_release11: ``make eco1-signoff SIGNOFF_ARGS=--release THREADS=8`` in a fresh clone of commit c8786b2
  with an empty build folder. It built release 1.0's database from synthesis to the hand-off GDS, the
  patched copy and its synthesis, the ECO plan and layout, release 1.1's views, then ran ``signoff run
  signoff/malatya_vpc_eco1.toml -j 8 --release`` with every check and the own checks on the changed
  layout (eco/signoff.sh). This run is release 1.1.
* CI dry run of commit c8786b2: ``.ci/run`` in a fresh clone with an empty build folder, an empty HOME
  and no other environment than the search path and the kit and flow roots, side by side with
  so_release11 (8 threads each on 15 cores): 18 passed, 0 failed, in 75 minutes (4,535 s). Its layout
  sign-off step took 1,232 s and the ECO's frozen, routing, slack and electrical checks 1,062 s, both
  slowed by the run beside it.
* CI dry run of commit 5da317e, which adds only documents and records to c8786b2, the same way but on
  an otherwise idle machine: 18 passed, 0 failed, in 54 minutes (3,237 s). The flow took 984 s, release
  1.0's layout sign-off 760 s, the ECO stage 160 s, its equivalence 75 s and its frozen, routing, slack
  and electrical checks 796 s. Release 1.0's hand-off DEF was again cd652ff4....
* so_eco1_record2 wrote release 1.1's rows of runs/signoff.csv on the same ECO layout in the working
  clone (runs/eco1.rst).

Verdict
-------

``SIGNOFF PASS malatya_vpc_eco1: 32 passed; not applicable: levels, faults``, with the release bars and
nothing on the pending list. The own checks passed: release 1.1's views, floorplan and scan targets,
four-state reset, scan shift, idle power, stall hold and the late-hold copy on the patched RTL, and the
stall timing on the changed layout. runs/signoff_release11_excerpt.txt holds the console report.

The run took 87 minutes (5,199 s) from an empty build with the CI dry run beside it. Release 1.0's
database alone took 21 minutes in so_signoff4 on an otherwise idle machine.

* Release 1.0's hand-off DEF is cd652ff4..., the same as so_signoff4's, so ``make`` still rebuilds
  release 1.0. The CI dry run built the same DEF.
* The ECO's DEF is c4f5b3bf..., the same as in the working clone and in the CI dry run. The plan moved
  four pins, removed one cell and added one (runs/eco1.rst).
* Frozen: ports, pins, pin order, outline, clock tree, placement, TopMetal1 and TopVia1 unchanged but
  ``_2350_``, which frozen.except names. Goals 7 of 7: cells moved 0, added 1, removed 1, resized 0,
  nets routed anew 5, die area 3,949,009 um2, 512 cycles a tone.
* Rebuilt 3 of 3: release 1.1's LEF equals release 1.0's committed abstract, and its Liberty models
  equal the committed ``views/malatya_vpc_1.1_*.lib`` (which equal release 1.0's models).
* Record 20 of 20 items: the 18 recorded figures lie within their bounds of runs/signoff.csv.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (so_signoff4)
     - Release 1.1 (so_release11)
   * - Setup, func, slow / typical / fast (ns)
     - +0.161 / +1.795 / +2.179
     - +0.161 / +1.795 / +2.179
   * - Hold, func, slow / typical / fast (ns)
     - +0.257 / +0.156 / +0.079
     - +0.257 / +0.156 / +0.079
   * - Setup, shift, slow (ns)
     - +15.791
     - +15.791
   * - Mean register arrival, slow / fast (ns); port skew
     - 1.989 / 0.885; 0.099
     - 1.989 / 0.885; 0.099
   * - Power, typical
     - 104.71 mW over the whole run (154.65 mW over the busy window, so_power_1p0_busy)
     - 154.65 mW over the busy window, 18,119 to 43,050 ns
   * - Static IR drop, VDD / VSS
     - 0.104% / 0.095% over the whole run (0.112% / 0.129% over the busy window)
     - 0.112% (1.34 mV) / 0.129% (1.55 mV) over the busy window
   * - DRC, LVS
     - clean, 590 rules; 228,417 instances, 108,456 nets, 197 ports
     - clean, 590 rules in 2,386 s; 228,417 instances, 108,456 nets, 197 ports
   * - Equivalence, rtl check
     - 8,892 of 8,892 registers; 1,174 of 30,134 points on random runs
     - 8,892 of 8,892 registers against the patched netlist; 1,173 of 30,134 points on random runs
   * - Coverage, lines / branches
     - 98.3% / 98.0%
     - 98.5% (1,060 of 1,076) / 98.4% (600 of 610)
   * - Mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20, the same survivors (runs/mutants.rst)
   * - Idle power
     - 12.42% (14.718 of 118.511 mW)
     - 12.42% (14.718 of 118.511 mW)
   * - Stall timing at slow: flops, bank enables, gate enables (ns)
     - +0.501, +0.592, +0.475
     - +0.501, +0.592, +0.475; 646 loads, 185 repeaters, at most 14 deep
   * - Placed cells, cell area
     - 107,647, 1.466 mm2
     - 107,647, 1.466 mm2

The figures agree with release 1.0's wherever the window is the same, because the ECO changed one cell
and five nets in the west opening, on paths with over 1 ns of slack (runs/eco1.rst).

Not checked
-----------

As for release 1.0: metal density, the inside of the SRAM macros, the kit's extra DRC rules (a release
of over 10,000 cells leaves them out; so_drc_extra ran them on release 1.0's GDS, not on release 1.1's),
gate-level simulation with delays, and scan capture as a timed mode.
