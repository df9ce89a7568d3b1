Release 2.1 layouts
===================

Release 2.1 is a new layout of release 2.0's function with two changes: every test-mode select of the reset synchronizer is one kept multiplexer cell (commit c7c88fb), and the base layers carry 120 clusters of spare cells for fixes in metal alone (the specification, Spare cells and metal-only changes). Five full flows (``make route THREADS=8``; fl21_5 is fl21_4 rerun from its repair stage) led to the layout of the release. Each was judged by sign-off's own checks on its hand-off DEF, with separate output folders.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL / flow
     - Sign-off on the layout
     - What it showed
   * - fl21_1, so_trial21
     - RTL c7c88fb; clusters of nine cells (a multiplexer and a second NAND2 in place of the second inverter and the AOI22), 120 clusters
     - size, structure, crossings, equivalence, RTL and constraints: 6 of 6 passed, with no crossing entry for the reset selects
     - Spares entered in the floorplan are no point of the equivalence or RTL checks and break no structure rule (Entry trial below)
   * - fl21_2, so_t21_2
     - clusters of eight cells from the control logic's cell mix (commit dc52544)
     - setup, hold, slew, load, fanout and power passed; clocks failed: the port register ``u_hub_north.addr_q[8]`` 0.788 ns from the mean arrival at slow, over the 0.5 ns limit
     - A net of the clock tree crossed the middle pair of macro rows and went round the west opening (Branch across a macro row below)
   * - fl21_3, so_t21_3
     - tree cells fed across a macro row move to a net of their arrival on their side (commit d21abb2)
     - setup, hold, slew, load, fanout, power and IR passed, port registers within 0.5 ns; clocks failed: clock slew 249.65 ps at typical on ``u_norm.wr_data[26]`` (limit 150 ps)
     - One moved buffer had gone to a leaf net, whose ``buf_1`` then drove 521 um of wire
   * - fl21_4, so_t21_5
     - leaf nets take no moved tree cell (commit dca5b0c)
     - clocks, hold, slew, load, fanout and power passed; setup failed: -0.094 ns at slow on the enable of lane 0's clock gate, 2 endpoints
     - A net that the ECO stage routed anew went round a macro row (Setup after the ECO stage below)
   * - fl21_5, so_t21_6
     - the detours stage gives such a net a repeater (commit 9255c2f)
     - clocks, setup (+0.108 ns), hold (+0.078 ns), slew, load, fanout and power (135.31 mW) passed
     - The layout of the release

Entry trial
-----------

The spares could enter in synthesis, as cells of the RTL that synthesis keeps, or in the floorplan. Sign-off's equivalence check compares the final netlist with the synthesized one and its RTL check with the RTL, register by register, so spares in the floorplan give them nothing to compare, while spares in the RTL would be cells that serve no function. The trial took the floorplan way and ran the checks that could object on the first layout (``signoff run ... --only size,structure,equiv,rtl,crossings,constrained``, run so_trial21):

.. code-block:: text

   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  crossings    3 of 3 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  constrained  19 of 19 items passed, 462 s
   PASS  rtl          7 of 7 items passed, 605 s

The equivalence check proved all 8,863 registers of the synthesized netlist, and the 120 spare flops were not among its points. The structure check found no constant output, unread input or undriven net in the open spare outputs or the tie nets. The crossings check ran without the configuration's former entry for the reciprocal's reset select, which release 2.1's multiplexer cells make unnecessary. The synthesis way was not tried.

Our own checks needed two changes for the spares. The idle power check and the power breakdown had taken a register off the clock tree as an error, and a spare flop's clock pin is tied low, so both now count the spare flops with the logic. The power breakdown lists the spares as a unit of their own: 1,440 cells and less than 0.001 mW on fl21_1 (run pb21_1, idle ratio 6.91% in the same run).

Branch across a macro row
-------------------------

On fl21_2 sign-off's clock check found one port register, the BIST address register ``u_hub_north.addr_q[8]``, 0.788 ns later than the mean arrival at slow. The tree stage's own estimate had all 193 port registers within 0.059 ns of the mean, and the route stage's report within 0.800 ns. The capture clock path of the register on the routed layout (route stage parasitics) showed where the time went:

.. code-block:: text

     2    0.609    0.103    0.143    9.327 ^ clkbuf_13_0__f_clk/X (sg13g2_buf_16)
     2    0.098    0.096    0.857   10.185 ^ clkbuf_14_0__f_clk/X (sg13g2_buf_16)
     1    0.005    0.028    0.129   10.314 ^ clkbuf_leaf_28_clk/X (sg13g2_buf_8)
     1    0.007    0.066    0.142   10.456 ^ u_hub_north.u_gate.u_cell/GCLK (sg13g2_slgcp_1)

The net ``clknet_13_0__f_clk`` is driven from band 2, at (1707, 854) um, and one of its loads, ``clkbuf_14_0__f_clk``, stands in band 1 at (1624, 1255) um, across the middle pair of macro rows. The router took it round the pair through the west opening: its wire spans 518 to 1875 um in x, 2.4 mm of wire and 0.61 pF, where the placement estimate had a straight 480 um. The tree stage already moved registers whose leaf lies across a macro row, but not cells of the tree itself.

The tree stage (flow/cts.tcl) now treats cells of the tree alike. A cell whose input net is driven from across a macro row moves to the nearest net of the same clock and polarity on its own side that has room below the cluster size and an estimated arrival within 0.05 ns of its own. On fl21_2's placement 8 cells moved, among them ``clkbuf_14_0__f_clk`` to ``clknet_14_9__f_clk`` (0.018 ns apart, 236 um away), and 3 found no such net and stayed. fl21_3 is the full flow with this change. There one of the moves had taken a leaf net, ``clknet_leaf_60_u_norm__00001_``, whose ``buf_1`` then drove the moved buffer 521 um away, and its register ``u_norm.wr_data[26]`` saw a clock slew of 249.65 ps at typical (so_t21_3). Leaf nets now take no moved cell. In fl21_4, 7 cells moved and 4 stayed.

.. list-table::
   :header-rows: 1

   * - Clock at slow
     - fl21_2
     - fl21_3
     - fl21_4
   * - port registers, farthest from the mean, tree stage estimate
     - 0.059 ns
     - 0.145 ns
     - 0.262 ns
   * - the same after the route stage (route stage parasitics)
     - 0.800 ns
     - 0.136 ns
     - 0.289 ns
   * - mean register arrival after the route stage
     - 2.607 ns
     - 2.629 ns
     - 2.663 ns (sign-off: 2.660 ns, so_t21_6)

Setup after the ECO stage
-------------------------

On fl21_4 sign-off read setup -0.094 ns at slow from ``u_array.issue1_q`` to the enable of lane 0's clock gate (so_t21_5). The ECO stage on sign-off's parasitics had found 41 endpoints below zero at -0.092 ns and repaired them on estimates with 0.15 ns in hand. It resized ``max_length1108`` on that path and routed its output net anew, and the router took the net round the middle pair of macro rows:

.. code-block:: text

   before the ECO stage (extraction of the repair stage's layout)
     1    0.101    0.643    0.607    4.641 ^ max_length1108/X (sg13g2_buf_1)   net9147 430 um
     3    0.047    0.307    0.515    5.155 ^ max_length1109/X (sg13g2_buf_1)
   slack +1.010 ns
   after the ECO stage (extraction of the ECO stage's layout)
     1    0.534    1.661    1.052    5.019 ^ max_length1108/X (sg13g2_buf_2)   net9147 2,075 um
     2    0.017    0.159    1.157    6.176 ^ max_length1109/X (sg13g2_buf_1)
   slack -0.100 ns

A slew of 1.66 ns is within the limit, so the detours stage, which gave a repeater only to nets that break the slew limit, left the net alone. The stage now also takes the nets on paths that miss setup at slow, leaving out the paths from ``scan_en``, which the flow leaves free and sign-off holds at 0 in the func mode. On fl21_4's layout it put a ``buf_16`` where each of two nets turned farthest from its pins (net9147, 712 um round, and net5265, 756 um round), and sign-off read setup +0.108 ns (so_t21_6).

Spare cell check
----------------

``make check-floorplan-faults`` writes two faulty copies of the placed DEF (scripts/spare_faults.py) and requires the spare cell item of the floorplan and scan check to fail on each. On fl21_2's placement:

.. code-block:: text

   spare_faults: spare_r05_c03 removed; spare_r05_c03_u0/RESET_B left open
   FAIL  spare cells    119 clusters, the settings plan 120
   FAIL  spare cells    spare_r05_c03_u0/RESET_B is not on a tie of spare_r05_c03

CI runs the same target on its own placement. With ``spare_used`` naming two cells of a cluster, one of them taken off its tie, the check passed and named the used flop as a register outside the chains. Naming a cell that is not in the layout failed it.

The document check (scripts/check_documents.sh) failed on release 2.0's integration notes at commit 4748842, where the power figure was an unfilled ``@``-marker, and passes on release 2.1's documents.
