Release 2.1 sign-off from an empty build (so_release21), with the CI dry run
==========================================================================

Runs
----

* so_release21: ``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a fresh clone of commit 40a3ba0 with an empty build folder, on an otherwise idle machine but for so_drc_extra21b. It rebuilt the block from synthesis to GDS, built the views and compared them with the committed ones, ran the whole sign-off with the release bars and then the own checks. This run is release 2.1.
* so_drc_extra21b: ``signoff run signoff/malatya_vpc.toml --only drc -j 4 -D layout=build/flow/final`` on fl21_5's GDS, whose DEF equals the release run's, with the kit's main and extra rules.
* so_drc_extra21: the same on fl21_4's GDS, before the detours stage gave two nets a repeater.
* CI dry run of commit ff21e36: ``.ci/run`` in a fresh clone with an empty build folder, an empty HOME and no other environment than the search path and the kit and flow roots, on an otherwise idle machine (CI dry run below).

Verdict
-------

``SIGNOFF PASS malatya_vpc: 31 passed; not applicable: frozen, levels, faults``, with the release bars and nothing on the pending list. The own checks passed: the views, floorplan and scan targets with the spare cells, four-state reset, scan shift, idle power, power breakdown, stall hold, the late-hold copy, stall timing and the abstract against release 2.0's. runs/signoff_release21_excerpt.txt holds the console report, with each own check once.

The run took 31 minutes (1,886 s) from an empty build. Its hand-off DEF is 5af8ad0e..., the same as fl21_5's, on which so_t21_6 and so_drc_extra21b ran, and the GDS differs from fl21_5's only in the dates in its headers. The record check compared the run's main figures with release 2.0's baseline (runs/signoff.csv, written by so_rec20) and found each within 2%: setup +0.108 against +0.177 ns (within 0.151), power 135.31 against 133.58 mW, cell area 1.4956 against 1.4790 mm2. The baseline was not renewed.

The crossings check passed 3 of 3 with only the reset synchronizer's scheme in the configuration: ``reset/rst_n`` found the 2 crossings of the synchronizer's flops, and no other register takes ``rst_n`` in the func mode. Release 2.0's entry for the reciprocal's reset select is gone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (so_release21)
     - Release 2.0 (so_release20b)
   * - Power over the busy window, typical
     - 135.31 mW (goal at most 139.0)
     - 133.58 mW
   * - Clock, sequential, combinational, macros (sign-off's split)
     - 18.81, 40.65, 40.30, 35.55 mW
     - 16.85, 40.77, 40.48, 35.48 mW (so_rec20, same layout)
   * - Setup, func, slow / typical / fast
     - +0.108 / +1.589 / +2.173 ns
     - +0.177 / +1.667 / +2.227 ns
   * - Hold at fast, func and shift
     - +0.078 ns
     - +0.082 ns
   * - Shift setup at slow
     - +16.197 ns
     - +15.909 ns
   * - Mean register arrival, slow / fast; port registers, farthest from the mean at slow
     - 2.660 / 1.178 ns; 0.278 ns
     - 2.283 / 0.997 ns; 0.098 ns
   * - Static IR drop, VDD / VSS
     - 0.236% (2.83 mV) / 0.155% (1.86 mV)
     - 0.077% / 0.149%
   * - Idle ratio (own check)
     - 6.03% (5.964 of 98.884 mW)
     - 6.44% (6.269 of 97.322 mW)
   * - Stall timing: flops, banks, core gate enables
     - +0.723, +1.020, +0.770 ns (86 enables; gate clock 1.067 ns ahead); 618 loads, 201 repeaters, at most 15 deep
     - +0.588, +0.849, +0.266 ns (gate clock 1.176 ns ahead); 632 loads, 183 repeaters, at most 14 deep
   * - Coverage, lines and branches
     - 98.5% (1,072 of 1,088), 98.4% (603 of 613)
     - 98.5% (1,074 of 1,090), 98.4% (607 of 617)
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - DRC, LVS
     - clean (590 rules); 228,446 instances, 110,195 nets, 197 ports
     - clean (590 rules); 227,332 instances, 108,777 nets, 197 ports
   * - DRC with the kit's extra rules
     - clean, 862 rules (so_drc_extra21b, 2,321 s at four threads)
     - clean, 862 rules (so_drc_extra20)
   * - Equivalence
     - 8,863 of 8,863 registers to synthesis; to the RTL every output, clock, reset and macro input and 7,674 registers' next states, the rest in 64 random runs
     - 8,863 of 8,863; 7,672 registers' next states
   * - Cells
     - 87,305 synthesized by sign-off's count, 109,390 placed with the 1,320 spare cells, 1.496 mm2, 70.4%
     - 87,244, 107,971 placed, 1.479 mm2, 69.9%

The crossing search of so_release20b ran with the entry for the reciprocal's select, so its figures are not compared here.

CI dry run
----------

Commit ff21e36, on an otherwise idle machine after so_release21 had ended: 13 passed, 0 failed, in 14 minutes 10 seconds (850 s; the driver's own count 849 s). Its flow built the same hand-off DEF (5af8ad0e...).

.. code-block:: text

   === documents: pass (0 s)
   === place: pass (65 s)
   === floorplan: pass (5 s)
   === floorplan-faults: pass (12 s)
   === stall-hold: pass (1 s)
   === function: pass (197 s)
   === early: pass (115 s)
   === model: pass (1 s)
   === stall-late: pass (2 s)
   === flow: pass (470 s)
   === equiv: pass (51 s)
   === layout-timing: pass (311 s)
   === layout: pass (314 s)
   wall time 849 s (14 min 9 s)
   13 passed, 0 failed

The floor is placement, the route and the layout sign-off with the router's checker (65 + 470 + 314 s). The same steps took 28 minutes 41 seconds for release 2.0 (commit 6906f6b), with the flow at 841 s against 470 s here on the same thread counts; the machine's speed was not measured apart, so the difference is not put down to the project.

What the spares cost
--------------------

The floorplan and scan check of so_release21 found 120 clusters of 11 cells (1,320 cells, 15,019 um2, 1.00% of the placed cell area), the farthest logic cell 176 um from a spare flop, and no spare in use. The power breakdown of the same run (own check power_breakdown) gives the spare cells 0.00015 mW of leakage and no dynamic power. Its total is 134.19 mW against 132.63 mW for release 2.0 (pb_release20), and the difference is in the clock-tree buffers (18.62 against 16.62 mW): the tree of the new floorplan has one more level (runs/release21_layout.rst). Registers, logic and macros take 0.3 mW less than in release 2.0.

Not run or not checked
----------------------

* The kit's extra DRC rules are not part of a release run of this size. so_drc_extra21b ran them on the same geometry, with the macros as black boxes and density not checked.
* Metal density, the inside of the SRAM macros, gate-level simulation with delays and scan capture timing, as before.
* The spare cells have no function, so no bench, equivalence point, stall check or scan chain covers them. The floorplan and scan check holds their count, cells, fixed places, ties and reach, and sign-off's structure, DRC and LVS checks read them as cells.
