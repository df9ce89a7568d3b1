Release 2.2 repairs at the ports
================================

Release 2.2 mends three faults that a reading of release 2.1's ports against the requirements and the interface found (design review R57 to R59). Each got a test in the project's own testbench first, which failed on release 2.1's RTL and passes on the mended one. Bench runs are ``signoff run signoff/malatya_vpc.toml --only bench`` with an output folder of their own, on the RTL named.

Configuration error rule
------------------------

The VDSL2 vectoring requirements (Function) revert a group whose start finds a wrong register to the reset values. Release 2.1 gave such a group the working set. ``vpc_cfg`` now selects the reset values at such a start, and a flag register, set or cleared at every group start, selects them for the rest of the group's rows. The working set loads only at a correct start with HOLD = 0. The reference model, its self-test and the config and parity cases follow the rule.

The parity case holds both sequences that showed the fault, with row 0 of the error groups' even tones made so that all 512 beats differ between the two sets, a wrong register followed by a held start, and a repair with a floor rewrite inside an error group. The last two were added because a copy of the mend that loaded the working set at every start with HOLD = 0, and one whose flag loaded on every configuration word, passed the earlier cases.

.. code-block:: text

   release 2.1's RTL, new cases:
   ERROR test=config ... expected group 017 beat 0 data 3ce5f68e, got ... 40000000
   ERROR test=parity ... expected group 102 beat 0 data 3039f327, got ... 38ff00f4
   slice of the parity case from its register load: expected group 002 beat 0 data 37bc0e9c, got ... 3ed400b7
   mended RTL: BENCH PASS in every run

BIST strobe with bist_en low
----------------------------

The gate of the BIST clock stays open while the last read is in flight, so a strobe sampled at its last edge, six edges after that read, stayed in ``port_we_q`` or ``port_re_q`` and reached a macro at the next entry. The strobes are now taken only with ``bist_en`` high. The bist run places a write and a read strobe six edges after the last read, with that read two, three and four edges before ``bist_en`` is first sampled low, enters BIST again and checks that nothing was written and that ``bist_rdata`` does not change without a read.

.. code-block:: text

   release 2.1's RTL:
   ERROR test=bist seed=1 at cycle 3467 (26172.7 ns): bist read of macro 9 address 005: expected 5a000000, got beef0004
   ERROR test=bist seed=1 at cycle 3517 (26550.1 ns): bist_rdata changed from 5aff0001 to a5fffffe with no read due
   (six errors, one for each case)
   mended RTL: 1605 bist reads checked, BENCH PASS

A strobe one edge later (n+7) did nothing on release 2.1's RTL either, which confirms that only the last clocked edge took it.

Reset assertion at the links
----------------------------

``rst_n`` cleared the synchronizer and every branch at once, so the link port registers fell at any time within a cycle while both partners sample them. In mission mode ``rst_n`` now reaches only the data input of ``meta_q``. The link hold (``sync_q`` AND ``core_q`` AND ``link_q``) forces the inputs of the link port registers to their reset values from one edge before the core's reset asserts until the core is released, and those registers have no reset of their own in mission mode, so each link output changes only on a clock edge through timed paths (the specification, Reset).

The testbench now takes transfers at the ports whatever ``rst_n`` is, requires every link output low while the logic behind it is in reset as the specification counts it, and fails a link output that changes anywhere but in the time step of a rising edge of ``clk``. Its reset run cuts the input with a two-edge pulse and the output with a one-edge pulse.

.. code-block:: text

   release 2.1's RTL (bench_old_reset):
   ERROR test=reset seed=1 at cycle 1406 (10614.4 ns): link output changed 5.661 ns after the rising edge: in_ready 0 out_valid 0 ...
   (one error for each of the three resets of the run)
   mended RTL: 15 of 15 runs pass

The first mend took the hold from ``sync_q`` alone. A review of the plan (design review R60) worked a pulse that spans one edge through it: the hold then ended one edge after it began, while the core's reset still travelled through untimed clear arcs towards the link port registers. Assertions at the top now check that the hold is on while a link unit is in reset and that it came one edge first. With the hold taken from ``sync_q`` alone, every bench run fails on ``link_held_in_reset``.

The four-state reset check now starts the clock on the unknown state with ``rst_n`` low and judges the link outputs from the third edge on. Judged from the second edge (a scratch copy with ``HELD_EDGES`` = 2, on the synthesized netlist of fl22_1) it fails, as it must:

.. code-block:: text

   RESET_X cycle -4 from the release: unknown in_ready out_valid out_first out_last cfg_err
   simulator exit 1; the check as committed: RESET_X PASS

Tests and mutants
-----------------

The mutant draw of the merged RTL caught 27 of 30 and 18 of 20 (run func22). Its new survivor held the port off the test clear of the synchronizer and the link port registers. The test-mode reset of the bench came one cycle after the power-on reset, while ``in_ready`` was still low, so nothing showed it. That reset now waits for ``in_ready``, and the bench fails a link output still high a tenth of a period after ``rst_n`` falls in test mode. A copy of the RTL with that clear tied high now fails the test-mode run (``in_ready 1 after rst_n fell in test mode``). The other four survivors are those of earlier draws (runs/mutants.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2 sources (func22)
   * - Bench runs
     - 12, all passing
     - 12, all passing
   * - Line coverage
     - 98.5% (1,072/1,088)
     - 98.6% (1,088/1,104); 98.6% (1,101/1,117) in so_release22
   * - Branch coverage
     - 98.4% (603/613)
     - 98.4% (606/616); 98.4% (609/619) in so_release22
   * - Mutants, all and control
     - 28/30, 18/20
     - 27/30, 18/20 before the test-mode check; 28/30, 18/20 in so_release22

Stall timing check
------------------

``make stall-timing`` printed the worst slack to the flops, the bank enables and the gate enables and passed whatever they were. It now fails when any of the three is negative or a kind has no timed path, and ends with its own verdict. On release 2.1's layout (hand-off DEF 5af8ad0e..., its slow parasitics from the flow's second extraction):

.. code-block:: text

   as committed:        stall timing PASS, worst slack flop 0.723 ns, bank 1.020 ns, gate 0.770 ns
   STALL_PERIOD=6.5:    stall timing FAIL, worst slack flop -0.325 ns, bank -0.028 ns, gate -0.278 ns   (make exit 2)
   STALL_PERIOD=6.8:    stall timing FAIL, worst slack flop -0.025 ns, bank 0.272 ns, gate 0.022 ns
   no gate endpoints:   stall timing FAIL, worst slack flop 0.723 ns, bank 1.020 ns, gate missing

The old script gave the same three figures on the same files and exit 0 at 6.5 ns. ``STALL_PERIOD`` redefines the clock for such a demonstration only, and the Makefile never sets it.

Not run or weak
---------------

* No bench case resets the block during a stall, during BIST, or next to an erroneous group start (design review R64 to R66), and none leaves test mode with ``rst_n`` high (R70).
* The bench is built at LANES = 8 only. Scratch builds at LANES = 4 showed the configuration and BIST faults and their mends in the same way; the bist run cannot run at LANES = 4, since the bench assumes eleven macros.
* The select, address and data registers of the BIST port still load while ``bist_en`` is low. At the next entry that opens one macro's BIST gate and enable for a cycle, with no write or read.
