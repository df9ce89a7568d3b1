Power over the busy window of the workload
==========================================

Release 1.0's sign-off takes power and the static IR drop over the whole workload run. That run ends
with the drained window of 10.5 us that the idle power check needs, so the figure (104.71 mW in
so_signoff4) reads below the power of the sustained workload. The testbench prints the busy window of
the workload run (``FIGURE busy_start_ns`` and ``FIGURE busy_end_ns``, from the first input beat to
the last output beat), and the sign-off configuration of release 1.1 takes power over that window
(``[power] from_ns`` and ``to_ns``). Release 1.0's configuration stays as it was released.

To compare, release 1.0's layout was judged over the same window:

* so_power_1p0_busy: ``signoff run signoff/malatya_vpc_eco1.toml --only power,ir -D design=design.json
  -D synth=build/flow/synth/synth.v -D layout=build/flow/final -j 4 --out build/so_power_1p0_busy``
  at commit 7f2aa4c, on the build of so_signoff4 (hand-off DEF SHA-256 cd652ff4...). The variables
  point release 1.1's configuration at release 1.0's design, netlist and layout, so only the window
  differs from so_signoff4. power 424 s, ir 774 s, both pass.

.. list-table::
   :header-rows: 1

   * - Figure, typical corner
     - Whole run (so_signoff4)
     - Busy window (so_power_1p0_busy)
   * - Window
     - 0 to 63,901 ns
     - 18,119 to 43,050 ns (24,931 ns)
   * - Power
     - 104.71 mW
     - 154.65 mW
   * - of which SRAM macros
     - (not recorded)
     - 35.50 mW
   * - of which clock network
     - (not recorded)
     - 20.57 mW
   * - Static IR drop, VDD
     - 0.104% (1.25 mV)
     - 0.112% (1.34 mV), at clkbuf_15_28__f_clk
   * - Static IR drop, VSS
     - 0.095% (1.14 mV)
     - 0.129% (1.55 mV), at max_length24577

Sign-off's report of so_power_1p0_busy::

    PASS  power        3 of 3 items passed, 424 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 18119 to 43050 ns of the run's 63901.4
    PASS  ir           2 of 2 items passed, 774 s
            note: static, with ideal supplies: VDD over its 22 pin shapes on TopMetal1; VSS over its 22 pin shapes on TopMetal1
    figures: power_mw=154.65

The busy window's power is 48% above the whole run's. The drop stays far inside the 3% limit of each
rail. The idle power check of so_signoff4 takes the same window and reads 118.51 mW of standard-cell
power there, with 35.3 mW of SRAM power apart, 153.8 mW in all. Sign-off's 154.65 mW is 0.5% above
that sum, from its own power analysis of the same activity. Glitch power is left out in both, since the
activity comes from a zero-delay run.
