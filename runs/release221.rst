Release 2.2.1: checks of the top across a reset in test mode (so_release221)
============================================================================

Release 2.2.1 is release 2.2's netlist and layout with mended checks at the top of the RTL and a longer bench run reset (commit 24c2b0c). This record holds the runs that decided it. Scratch runs used copies of the sources outside the repository and are named here; none of them is part of the build.

The fault
---------

The plan (Reset) allows a reset in test mode that comes with no clock edge, after which the block must be reset in mission mode before use. Three checks of the top, ``in_link_held_first``, ``out_link_held_first`` and ``cfg_held_first``, compared each branch reset with the edge before (``$fell`` and ``$past``) and were disabled only while ``test_mode`` was high at the sampling edge. After a reset in test mode with the clock stopped, the first edge in mission mode read each branch reset as just fallen and the link hold as off one edge before, although the test-mode clear had left every link output low, so every simulation of the RTL stopped there. The stall checks (``!ready_q |=> $stable(...)``) made the same comparison: a stalled edge in mission mode against an edge in test mode after a test-mode reset and release.

The mend
--------

A ``let``, ``cleared_between_edges``, is true at an edge when a synchronizer flop is low where the flop before it was high at the previous edge. The synchronizer shifts on every edge, so only its test-mode clear makes that pattern. The held-first checks take a branch fall only when the previous edge was in mission mode and nothing was cleared between the edges; each stall check accepts such a clear. A hold that comes late in mission mode still fails them, since in mission mode the synchronizer only shifts.

Bench run reset ends with three resets in test mode with the clock stopped, each while both links stream and each followed by a reset in mission mode:

1. ``test_mode`` = 1, ``rst_n`` low, ``test_mode`` = 0 with ``rst_n`` low; the clock runs with ``rst_n`` low for 2 edges.
2. ``test_mode`` = 1, ``rst_n`` low, ``rst_n`` high, ``test_mode`` = 0, ``rst_n`` low again; 5 edges.
3. ``out_ready`` low for three cycles before the stop; ``test_mode`` = 1, ``rst_n`` low, ``rst_n`` high; one edge in test mode; ``rst_n`` low; ``test_mode`` = 0; 3 edges.

The link outputs are judged against the clock edges only outside test mode, and each fall of ``rst_n`` in test mode must leave them low 0.1 period later. The reset case grew from 12 to 18 groups (``python3 model/gen_cases.py``), so that a complete group follows each reset and is compared bit-exact; the other cases came out unchanged.

Scratch runs
------------

The simulator's runs are four-state, of the RTL with the bench; the Verilator runs are ``signoff run signoff/malatya_vpc.toml --only bench`` on a copy of the sources.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Run
     - Sources
     - Result
   * - pr32_old
     - commit 6d7fe78's RTL, the new bench
     - Fails. The simulator: ``in_link_held_first``, ``out_link_held_first`` and ``cfg_held_first`` at each of the three resets (first at 7,165,262 ps). Verilator: bench 14 of 15, run reset stops on ``in_link_held_first``
   * - pr32_new
     - commit 24c2b0c
     - Passes: bench 15 of 15 in Verilator, run reset in the simulator with no check firing (17,178 cycles, 6 groups complete, 6 partial)
   * - pr32_sync_only
     - 24c2b0c with the link hold taken from ``sync_q`` alone
     - Fails 11 of the 12 bench runs on ``link_held_in_reset``; only the stall run with ``test_mode`` held high passes
   * - pr32_no_stall_excuse
     - 24c2b0c with the stall checks as before
     - Fails run reset in Verilator on ``in_link_holds`` at the third reset. The simulator passes it, because its ``disable iff`` acts while the branch reset is low between the edges, and Verilator's only at the edge
   * - pr32_no_test_excuse
     - 24c2b0c without the previous edge's ``test_mode`` in the held-first checks
     - Fails run reset at the third reset, whose branch resets fall as test mode ends after an edge in test mode (both simulators)
   * - pr32_lanes4
     - 24c2b0c and 6d7fe78's RTL at LANES = 4
     - The simulator's run reset, seeds 1 to 3: 24c2b0c passes, 6d7fe78's RTL fails 9 checks in each (29,432 to 29,448 cycles). Verilator at LANES = 4 on 24c2b0c: 14 of 15, only run bist fails, which does not fit LANES = 4
   * - pr32_probe_exit
     - 24c2b0c, a copy of the bench whose third reset leaves test mode with ``rst_n`` high after 1, 2 or 3 edges in test mode, runs 4 edges in mission mode and then resets in mission mode
     - Passes in both simulators for 1, 2 and 3 edges. Kept out of the bench; it probes one order of leaving test mode with ``rst_n`` high, not every one (design review R70)

``make check-stall-hold`` and ``make check-stall-late`` passed on commit 24c2b0c before the release run. The synthesized netlist of 24c2b0c is byte-equal to that of commit 6d7fe78 (SHA-256 fcbb8a50...), as synthesis reads no assertion.

Release run
-----------

so_release221: ``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a fresh clone of commit 24c2b0c with an empty build folder, on an otherwise idle machine, in 35 minutes (2,108 s). It ended ``SIGNOFF PASS malatya_vpc: 31 passed; not applicable: frozen, levels, faults``, with every own check passing and nothing pending (runs/signoff_release221_excerpt.txt). The record check passed 20 of 20 against so_rec22's baseline. so_release221a, the same run on an earlier commit of the same tree (d2ea3e0, not kept on main), gave the same verdict, DEF and figures in 2,099 s.

The hand-off DEF is bd2d779e..., that of so_release22 and fl22_1. Of the 92 figures in sign-off's report, 91 equal so_release22's; the other is the time of the RTL check's simulation. Coverage (1,101 of 1,117 lines, 609 of 619 branches), mutants (28 of 30 and 18 of 20, the same four survivors), equivalence (8,866 registers to synthesis; to the RTL 7,689 next states and 64 random runs) and every timing, power and IR figure are those of so_release22 (runs/signoff_release22.rst).


CI dry run
----------

``.ci/run`` on commit a1db777 in a fresh clone with an empty build folder, an empty HOME and no other environment than the search path and the kit and flow roots, on an otherwise idle machine: 13 passed, 0 failed, in 15 minutes 32 seconds (932 s), with the same hand-off DEF. Steps: place 62 s, flow 445 s, function 223 s, early 135 s, equiv 56 s, layout-timing 319 s, layout 425 s. The later commits change only records.
