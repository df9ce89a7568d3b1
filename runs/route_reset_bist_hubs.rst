Reset branches, BIST hubs and joins, shadow bank writes
========================================================

Runs: ``make route`` at eight threads and ``signoff run --only placement,routing,clocks,slack,electrical`` on each layout (so_layout2 and so_layout4), on the way from the layout of commit ab0f0fc (so_layout1) to the frozen RTL of commit 15d1d52. The flow repeats exactly at a fixed thread count: a rerun of the same RTL and flow gave the same routed repair rounds as so_layout4, to the picosecond.

Cause and fix
-------------

so_layout1 failed setup at -4.158 ns on the BIST read multiplexer, whose select fanned out to eleven words across the die, and on the BIST broadcast into the macro pins. Recovery failed at -0.855 ns: one buffer tree of some 25 levels ran from the reset synchronizer to 600 reset pins, with one stage of 2.05 ns on an 820 fF net round the macro rows. The worst paths of both kinds showed the same pattern, a strong buffer driving 700 to 900 fF of wire, which is 4 mm or more, because only Metal5 crosses a macro row and it runs east to west. A net whose buffer tree crosses a pair of rows north to south has to go round through the west opening.

The RTL changes remove the nets that fan out across the rows instead of buffering them:

* Each unit and lane takes its reset from a release register of its own behind the synchronizer, and the flow moves each release register and its test-mode select to the middle of the reset pins of its branch after global placement (the registers share their input nets, so placement had drawn them together, and the output link's register stood in the north band).
* The BIST words join in an OR of cleared words, registered once in each band of banks and once at the ports. The BIST broadcast is registered in a hub in each band of banks and again in each wrapper beside its macro. The read latency is six edges.
* The output link registers the combiner's writes beside the shadow banks and delays the release by the same run cycle, as the lanes do.

so_layout2 (reset branches, wrapper registers, band joins) brought setup to -1.024 ns but failed port skew: setup repair after the tree had moved the clocks of two output port registers 1.0 ns late. The repairs after the tree now leave the tree as built (``-skip_last_gasp``), and the routed repair keeps 0.2 ns of setup in hand, since sign-off reads the slow corner with 12% more capacitance than the flow's extraction rules.

.. list-table::
   :header-rows: 1

   * - Check (sign-off)
     - so_layout1
     - so_layout2
     - so_layout4
   * - Setup, func, slow
     - -4.158 ns, 79 endpoints
     - -1.024 ns, 76 endpoints, 25.98 ns in all
     - -1.177 ns, 103 endpoints, 32.40 ns in all
   * - Setup, func, typical
     - -1.068 ns, 3 endpoints
     - met
     - met
   * - Recovery, func, slow
     - -0.855 ns, 10 endpoints
     - -0.427 ns, 12 endpoints
     - -0.692 ns, 37 endpoints
   * - Output setup, func, slow
     - -0.016 ns, 2 ports
     - met
     - met
   * - Hold, func, fast
     - +0.019 ns
     - +0.078 ns
     - +0.097 ns
   * - Port skew
     - met
     - 1.006 ns over 0.5 ns, 2 registers
     - met
   * - Slew, slow (each mode)
     - 79 pins, worst 3.43 ns
     - 70 pins, worst 3.42 ns
     - 52 pins, worst 3.13 ns
   * - Capacitance, slow (each mode)
     - 3 pins
     - 2 pins, worst 627.2 fF
     - 1 pin, 622.6 fF
   * - Slew, typical
     - 10 pins
     - 6 pins
     - met
   * - Cells placed, cell area
     - 104,351, 1.398 mm2
     - 105,509, 1.443 mm2
     - 106,389, 1.454 mm2

The flow's own timing after the routed repair was met in both new layouts (+0.017 ns and +0.226 ns), against -1.281 ns for so_layout1.

What is left
------------

In so_layout4 the misses moved to the south band, between the south edge and the shadow banks: 54 of the setup endpoints are the output link's skid registers beside the east pins, which take the read words of both shadow banks under one select, and the rest are the BIST south join, the BIST hubs and the run enable into the output link's stream registers. The recovery misses are the BIST unit's reset registers spread along the same band. All stand in signoff/pending.

Two trials were not adopted:

* The BIST unit fenced into the opening below the last band. Placement squeezed the normalizer's multipliers out of their space (placed WNS -4.14 ns in ``u_norm``, against -0.32 ns), and the run was stopped at global placement.
* A south band of at least 170 um (166 um after snapping, against 113 um). Bands 1 and 2 lost that height, and the flow's own routed timing fell to -3.40 ns with hold repair across the BIST hubs, so sign-off was not run on it.

Not run on these layouts: DRC, LVS, IR drop, power and the rest of the whole sign-off, which the make signoff run covers on the frozen RTL.
