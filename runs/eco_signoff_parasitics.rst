Repair on sign-off's parasitics: two ECO stages after the route stage
======================================================================

Runs: the ECO script ``flow/eco.tcl`` by hand in the working tree at eight threads, each on the routed
layout of the frozen RTL (route stage of commit b3cc452, routed DEF SHA-256 64ce2a63...), and
``signoff run --only parasitics,slack,electrical,clocks,routing,antenna,placement`` on each result, with
the layout's folder given by ``-D layout=...``. Then the same stages in make (commit 9be0961 and after),
whose hand-off DEF is the same file as that of the trial detours1 (SHA-256 3347fed9...).

Cause
-----

The whole sign-off so_signoff1 failed setup at the slow corner by 1.177 ns, recovery by 0.692 ns, and
the slew limit on 52 pins, while the route stage's own routed timing read +0.226 ns and no limit broken.
The route stage repairs on the router's own extraction. Sign-off extracts the slow corner with the
maximum RC, and on the long nets that go round the macro rows (only Metal5 crosses a row, and it runs
east to west) the difference is far larger than the 0.2 ns that the routed repair keeps in hand.

Fix
---

The route stage now writes its hand-off into its own folder. Sign-off's parasitics check extracts it
(run ``signoff run --only parasitics``, about 6 minutes), and the ECO stage reads those files, one a
corner, into a session of the routed design, so that it times what sign-off times. It repairs slew and
load, then setup and recovery with the clock tree kept as built and without placing the die again, then
hold; it legalizes only the cells that it added, resized or moved, takes up the wires of every net whose
pins or cells changed, and routes them again, then fills. The result is extracted once more, and a
second ECO step puts a repeater (sg13g2_buf_16) on each net that still breaks the slew limit where its
wire reaches farthest beyond its pins, which is where it turns to go round a macro row.

.. list-table::
   :header-rows: 1

   * - Run
     - What was done
     - Result (sign-off, slow corner unless named)
   * - so_extract1
     - parasitics of the routed layout of b3cc452
     - 3 of 3 items pass, 411 s
   * - eco1 (repair step)
     - on so_extract1: before, 46 slew and one capacitance miss in the session; repair_design resized 167
       cells and added 20 buffers, repair_timing -setup added 611 buffers and resized 836 cells, hold
       repair added 54 buffers and resized 13; 1,955 cells added, resized or moved, wires of 2,256 nets
       taken up, router 0 violations
     - so_eco1: setup +0.249 ns, recovery +1.570 ns, hold at fast +0.092 ns, no capacitance miss; slew
       2 pins over 2.507 ns in each mode (load_slew702/A 2.777 ns, rebuffer37714/A 2.723 ns)
   * - eco2 (trial, not adopted)
     - eco1 followed by the router's own routed repair with 20% slew and capacitance margins
     - not measured by sign-off: the router's extraction saw no pin at a limit, so it repaired no slew;
       it resized 30 cells for setup on its own reading and added 78 hold buffers
   * - eco4 (trial, not adopted)
     - the gaps between the macros closed again below Metal5 during the ECO (copied from the global
       route's database), so that estimates go round the rows, and two passes of slew and setup repair
     - so_eco4: setup -3.364 ns (35 endpoints, ``u_stall.ready_q`` to ``u_out_link.stream_group[5]``),
       typical setup -0.400 ns, slew 17 pins (worst 4.893 ns at max_length651/A), capacitance 4 pins
       (worst 756.1 fF); the cause was not analysed further, and the trial was dropped
   * - detours1 (detours step)
     - on eco1 with its own parasitics: the two nets of so_eco1, whose wires reach 1,435 and 1,609 um
       beyond their pins through the opening west of the middle macro column, each got a repeater there,
       at (700.6, 1022.5) and (632.9, 948.8) um
     - so_detours1: setup +0.249 ns (18,945 endpoints), recovery +1.571 ns, typical setup +1.986 ns,
       hold at fast +0.092 ns, no slew, capacitance or fanout miss in either mode, clocks, placement and
       antenna pass
   * - make route, commit 9be0961
     - the stages route, extract, eco, extract2, detours and gds in a clone, from the stages up to
       global route of so_signoff1 (same inputs)
     - hand-off DEF equal to that of detours1 (SHA-256 3347fed9...); route 6 min, each extraction
       5 to 6 min, each ECO step under a minute
   * - CI dry run, commit 099b394
     - ``.ci/run`` in a clean clone with an empty build folder and an empty HOME
     - 7 passed, 0 failed; flow 1,248 s, same hand-off DEF (3347fed9...); layout sign-off PARTIAL with
       slack and electrical passing and no pending row
   * - CI dry run, commit a9876c5
     - the same, on the commit that records so_signoff3 (later commits change only records and documents)
     - 7 passed, 0 failed in about 48 minutes (flow 1,232 s), same hand-off DEF (3347fed9...)
   * - make route, commit 38db25d
     - the setup repair call of the ECO's repair step taken from a file among the tools; the stages
       eco and detours redone in the clone of so_signoff3
     - the same repaired DEF (d8055486...) and hand-off DEF (3347fed9...) as before, so so_signoff3
       holds for the layout of this commit
   * - so_signoff3
     - ``make signoff SIGNOFF_ARGS=--record`` on commit 099b394 (signoff_full.rst)
     - SIGNOFF PASS, 29 checks passed
   * - clk_handoff
     - flow/clock_report.tcl in a session of the hand-off DEF of so_signoff3 with its slow and fast
       parasitics (``read_tree_stage``, ``read_spef -corner`` for each, ``report_clock_plan``)
     - slow: 8,881 registers, arrival 2.280 to 2.895 ns, mean 2.403 ns, the 193 port registers within
       0.164 ns of it, banks 0.758 to 0.814 ns ahead; fast: mean 1.044 ns, port registers within
       0.086 ns, banks 0.309 to 0.364 ns ahead. The route stage's own report (its own extraction) had
       read a mean of 2.251 ns and banks 0.697 to 0.789 ns ahead at slow
   * - strict antenna deck (own run)
     - the kit's antenna deck with the credit for protection diodes taken out, run by
       KLayout on the hand-off GDS (``-rd topcell=malatya_vpc``), 50 min
     - no item in its report; this deck was not seen to fail on a bad input, and is no check of the
       project

Notes
-----

* The session's own report after the detours step, taken before routing, read setup at -1.939 ns,
  since the two new nets are timed on estimates that go straight across the rows; sign-off on the
  routed result reads +0.249 ns. The ECO script's reports before routing are for the repair only.
* The setup repair of the ECO keeps the clock tree as built (``-skip_last_gasp``), as the repairs after
  the tree do in the other stages. Between the route stage's DEF and the hand-off, the 1,746 clock nets
  keep their pins and no clock buffer or gate changes; 51 registers are resized or moved (7 moved), and
  the clock nets of those are routed again. Sign-off's clocks check passed on detours1 and so_signoff3. The equivalence, scan
  and reset checks run on the ECO's hand-off netlist as before.
* Nets that the ECO routes anew are not kept out of the narrow gaps between the macros, which the route
  stage had closed to the router below Metal5 so that its estimates take the way that its wires take;
  trial eco4, which closed them again, came out worse. Sign-off's routing, DRC and LVS passed on the
  result (so_signoff3). Sign-off counts 6.05 m of signal wire after the ECO against 6.22 m before it.
* The flow repeats exactly at eight threads: the ECO stage of make gave the same DEF as eco1
  (SHA-256 d8055486...), and the detours stage the same as detours1.
