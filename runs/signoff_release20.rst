Release 2.0 sign-off from an empty build (so_release20b), with the CI dry run
============================================================================

Runs
----

* so_release20: ``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a fresh clone of commit e0d7677 with an empty build folder, beside the CI dry run below. It rebuilt the block to the same hand-off DEF as fl2_4 (SHA-256 96efc4b8...), built and compared the views, and ended ``SIGNOFF FAIL malatya_vpc: 30 passed; failed: crossings`` after 69 minutes. Every own check passed. The crossings check found 19 unlisted crossings from ``rst_n`` to ``u_recip.valid_q``, ``u_recip.tag_q`` and the reciprocal's gate enable.
* so_release20b: the same command in a fresh clone of commit 80e2d88, which lists those crossings with their reason, with an empty build folder. This run is release 2.0.
* CI dry run of commit e0d7677: ``.ci/run`` in a fresh clone with an empty build folder, an empty HOME and no other environment than the search path and the kit and flow roots, side by side with so_release20: 11 passed, 0 failed, in 33 minutes 45 seconds (2,025 s). Its flow built the same DEF.
* CI dry run of commit 6906f6b, the same way on an otherwise idle machine: 11 passed, 0 failed, in 28 minutes 41 seconds (1,721 s), with the same DEF. Steps: place 127 s, flow 841 s, function 343 s, early 219 s, equiv 53 s, layout-timing 628 s, layout 753 s.
* so_cross20: ``signoff run --only crossings`` with the new entry on so_release20's layout: passed, the entry printed as not verified.

The crossings
-------------

In the mission mode ``test_mode`` is 0, so every reset branch takes its release register, and the port reaches only the synchronizer. Synthesis built the select of the reciprocal's branch (``test_mode ? rst_n : release_q``) from three NAND gates and one NAND3, with a consensus term:

.. code-block:: text

   u_recip._10690_  nand2 (release, not test_mode)
   u_recip._10691_  nand2 (release, rst_n)          <- consensus term
   u_recip._10692_  nand2 (test_mode, rst_n)
   u_recip._10693_  nand3 -> RESET_B of u_recip.valid_q[*], u_recip.tag_q[8]

With ``test_mode`` at 0 the output is the release register whatever ``rst_n`` does, but the case analysis does not block the consensus term, so both the crossing search and the timer see ``rst_n`` reach these pins (19 paths in the timer with the mission constraints). The other 16 branches kept a multiplexer. The configuration lists the crossing as scheme ``other`` with that reason. The equivalence check of the same run proves every register's reset equal to the RTL's (8,852 of 8,852 resets and sets), whose select passes ``rst_n`` only with ``test_mode`` at 1. A select kept as one cell behind a wrapper would remove the consensus term; that is an RTL change after the freeze and was not made.

Verdict
-------

``SIGNOFF PASS malatya_vpc: 31 passed; not applicable: frozen, levels, faults``, with the release bars and nothing on the pending list. The own checks passed: the views, floorplan and scan targets, four-state reset, scan shift, idle power, power breakdown, stall hold, the late-hold copy, stall timing and the abstract against release 1.1's. runs/signoff_release20_excerpt.txt holds the console report.

The run took 62 minutes (3,743 s) from an empty build, with so_drc_extra20 beside it for its first 20 minutes. The hand-off DEF is 96efc4b8..., the same as fl2_4's, so_rec20's, so_release20's and the CI dry run's, and the GDS equals fl2_4's but for the dates in its headers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (so_release20b)
     - Release 1.1 (so_release11)
   * - Power over the busy window, typical
     - 133.58 mW (goal at most 139.0)
     - 154.65 mW
   * - Clock, sequential, combinational, macros (sign-off's split)
     - 16.85, 40.77, 40.48, 35.48 mW (so_rec20, same layout)
     - 20.57, 57.92, 40.67, 35.50 mW
   * - Setup, func, slow / typical / fast
     - +0.177 / +1.667 / +2.227 ns
     - +0.161 / +1.795 / +2.179 ns
   * - Hold at fast, func and shift
     - +0.082 ns
     - +0.079 ns
   * - Shift setup at slow
     - +15.909 ns
     - +15.791 ns
   * - Static IR drop, VDD / VSS
     - 0.077% / 0.149%
     - 0.112% / 0.129%
   * - Idle ratio (own check)
     - 6.44% (6.269 of 97.322 mW)
     - 12.42%
   * - Stall timing: flops, banks, core gate enables
     - +0.588, +0.849, +0.266 ns (86 enables; gate clock 1.176 ns ahead)
     - +0.501, +0.592, +0.475 ns (26 enables)
   * - Coverage, lines and branches
     - 98.5%, 98.4%
     - 98.5%, 98.4%
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - DRC, LVS
     - clean (590 rules); 227,332 instances, 108,777 nets, 197 ports
     - clean; 228,417 instances
   * - Equivalence
     - 8,863 of 8,863 registers to synthesis; to the RTL every output, clock, reset and macro input and 7,672 registers' next states, the rest in 64 random runs
     - 8,892 of 8,892
   * - Cells
     - 87,244 by sign-off's count (87,316 in the synthesis report), 107,971 placed, 1.479 mm2, 69.9%
     - 87,857 (patched copy), 107,647 placed, 1.466 mm2, 69.6%

CI dry run
----------

.. code-block:: text

   === place: pass (156 s)
   === floorplan: pass (8 s)
   === stall-hold: pass (3 s)
   === function: pass (334 s)
   === model: pass (3 s)
   === stall-late: pass (4 s)
   === early: pass (223 s)
   === flow: pass (951 s)
   === equiv: pass (75 s)
   === layout-timing: pass (757 s)
   === layout: pass (918 s)
   wall time 2025 s (33 min 45 s)
   11 passed, 0 failed

The run's floor is the placement, the route and the layout sign-off with the router's checker (156 + 951 + 918 s). The old CI of commit 5da317e took 54 minutes on an idle machine with release 1.1's ECO steps, whose main-line steps alone added up to about 36 minutes.

Not run or not checked
----------------------

* The kit's extra DRC rules are not part of a release run of this size. so_drc_extra20 ran them on the same GDS (862 main and extra rules, no marker, 5,472 s at four threads; the macros are black boxes and density is not checked).
* Metal density, the inside of the SRAM macros, gate-level simulation with delays and scan capture timing, as before.
