Release 2.2 sign-off from an empty build (so_release22)
=======================================================

Runs
----

* so_release22: ``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a fresh clone of commit 1f42b92 with an empty build folder, on an otherwise idle machine. It rebuilt the block from synthesis to GDS, built the views and compared them with the committed ones, ran the whole sign-off with the release bars and then the own checks. This run is release 2.2.
* so_release22a: the same on commit fd1d92e, beside so_drc_extra22. It failed as described below.
* so_rec22: ``signoff run signoff/malatya_vpc.toml --record --only bench,size,placement,routing,slack,constrained,exceptions,power,sdc -j 8`` on so_release22a's build, which renewed the 18 figures of runs/signoff.csv. A first try of it without ``--only`` was stopped in the DRC check, which outside the release bars runs the kit's extra rules for about 40 minutes.
* so_drc_extra22: ``signoff run signoff/malatya_vpc.toml --only drc -j 4 -D layout=build/flow/final`` on fl22_1's GDS, whose DEF equals the release run's, with the kit's main and extra rules.

Verdict
-------

``SIGNOFF PASS malatya_vpc: 31 passed; not applicable: frozen, levels, faults``, with the release bars and nothing on the pending list. The own checks passed: the views, floorplan and scan targets with the spare cells, four-state reset, scan shift, idle power, power breakdown, stall hold, the late-hold copy, stall timing and the abstract against release 2.0's. runs/signoff_release22_excerpt.txt holds the console report, with each own check once.

The run took 35 minutes (2,089 s) from an empty build. Its hand-off DEF is bd2d779e..., the same as fl22_1's and so_release22a's, on which so_t22_1, the views and so_drc_extra22 ran.

so_release22a
-------------

The first release run ended ``SIGNOFF FAIL ... 30 passed; failed: record``, and one own check failed:

.. code-block:: text

   FAIL  record       18 of 20 items passed
           fail excepted_endpoints: 1420, recorded as 1318 (within 0.02)
           fail wire_length_um: 5.8398e+06, recorded as 5.9985e+06 (within 1.2e+05)
   FAIL  stall_late  (not listed in signoff/pending; log build/signoff/stall_late.log)
   RTL: the stall run does not pass (simulator exit 1, log build/signoff/stall_late/rtl.log)

* Record: the baseline was release 2.0's. The link hold puts ``rst_n`` on the inputs of the link port registers in the shift mode's bound, 102 more endpoints under exceptions, and the new layout has 2.6% less wire. Both follow from release 2.2's change, and so_rec22 renewed the baseline on that layout.
* Late-hold stall check: in the simulator's four-state run of the RTL, every check of the top fired at the first three edges (93 at the first), while the bench itself passed. The link port registers and the reset wrapper's flops have no reset in mission mode and stay unknown until the clock has taken ``rst_n``; before, the asynchronous reset had cleared every register before the first edge. Each check now waits until ``core_q`` and ``link_q`` are known (commit a572b4e), which never holds back a two-state run. The check then passed with no check on the RTL and every check on the late copy. CI runs this check too, so the CI of commit 7e02b70 would have failed on it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (so_release22)
     - Release 2.1 (so_release21)
   * - Power over the busy window, typical
     - 131.88 mW (goal at most 139.0)
     - 135.31 mW
   * - Clock, sequential, combinational, macros (sign-off's split)
     - 15.77, 40.49, 40.12, 35.50 mW
     - 18.81, 40.65, 40.30, 35.55 mW
   * - Setup, func, slow / typical / fast
     - +0.207 / +1.786 / +2.440 ns
     - +0.108 / +1.589 / +2.173 ns
   * - Hold at fast, func and shift
     - +0.075 ns
     - +0.078 ns
   * - Shift setup at slow
     - +16.107 ns
     - +16.197 ns
   * - Mean register arrival, slow / fast; port registers, farthest from the mean at slow; clock skew
     - 2.543 / 1.115 ns; 0.165 ns; 0.658 ns
     - 2.660 / 1.178 ns; 0.278 ns; 1.286 ns
   * - Static IR drop, VDD / VSS
     - 0.103% (1.23 mV) / 0.193% (2.31 mV)
     - 0.236% (2.83 mV) / 0.155% (1.86 mV)
   * - Idle ratio (own check)
     - 6.22% (5.950 of 95.664 mW), 364 registers on the free clock
     - 6.03% (5.964 of 98.884 mW), 362
   * - Stall timing: flops, banks, core gate enables
     - +0.366, +1.128, +0.523 ns (86 enables; gate clock 0.856 ns ahead); 615 loads, 189 repeaters, at most 14 deep
     - +0.723, +1.020, +0.770 ns (gate clock 1.067 ns ahead); 618 loads, 201 repeaters, at most 15 deep
   * - Coverage, lines and branches
     - 98.6% (1,101 of 1,117), 98.4% (609 of 619)
     - 98.5% (1,072 of 1,088), 98.4% (603 of 613)
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - DRC, LVS
     - clean (590 rules); 227,795 instances, 110,165 nets, 197 ports
     - clean (590 rules); 228,446 instances, 110,195 nets, 197 ports
   * - DRC with the kit's extra rules
     - clean, 862 rules (so_drc_extra22, 2,431 s at four threads)
     - clean, 862 rules (so_drc_extra21b)
   * - Equivalence
     - 8,866 of 8,866 registers to synthesis; to the RTL every output, clock, reset and macro input and 7,689 registers' next states, the rest in 64 random runs
     - 8,863 of 8,863; 7,674 registers' next states
   * - Crossings
     - 3 of 3: ``rst_n`` as a synchroniser crossing into ``meta_q``, no other register takes it in the func mode
     - 3 of 3, the reset scheme into the synchronizer's two flops
   * - Cells
     - 87,283 synthesized by sign-off's count, 109,357 placed with the 1,320 spare cells, 1.487 mm2, 70.1%
     - 87,305, 109,390 placed, 1.496 mm2, 70.4%

The mutant draw caught 28 of 30 and 18 of 20. The survivor of func22 on the test-mode clear (runs/release22_repairs.rst) is caught since the bench's test-mode reset waits for ``in_ready``. The four survivors are those of earlier draws (runs/mutants.rst): ``u_norm.wr_col[0]`` stuck at 1 in lane 5's enable, lane 2's ``shift_count_q[2]`` stuck at 0, ``u_norm.s1_valid_q`` inverted in ``busy``, and lane 7's ``shift_q`` stuck at 1.

CI dry run
----------

Commit cd1dadb: ``.ci/run`` in a fresh clone with an empty build folder, an empty HOME and no other environment than the search path and the kit and flow roots, on an otherwise idle machine after so_release22 had ended. 13 passed, 0 failed, in 14 minutes 7 seconds (847 s; the driver's own count 846 s). Its flow built the same hand-off DEF (bd2d779e...).

.. code-block:: text

   === documents: pass (0 s)
   === place: pass (61 s)
   === floorplan: pass (7 s)
   === floorplan-faults: pass (12 s)
   === stall-hold: pass (1 s)
   === early: pass (118 s)
   === function: pass (211 s)
   === model: pass (1 s)
   === stall-late: pass (2 s)
   === flow: pass (415 s)
   === equiv: pass (50 s)
   === layout-timing: pass (292 s)
   === layout: pass (370 s)
   wall time 846 s (14 min 6 s)
   13 passed, 0 failed

Not run or not checked
----------------------

* The kit's extra DRC rules are not part of a release run of this size. so_drc_extra22 ran them on the same geometry, with the macros as black boxes and density not checked.
* Metal density, the inside of the SRAM macros, gate-level simulation with delays and scan capture timing, as before.
* The assertion of the core's reset through the clear pins of the release registers and the units is not timed; the link hold makes it matter to no port (the specification, Reset).
