Release 1.1: the working set on a configuration error, as an ECO on release 1.0
===============================================================================

Release 1.1 changes one rule: a group start that finds a wrong configuration register keeps the
working set instead of taking the reset values (doc/plan.rst, Configuration; design review R23 to
R30). The change is made on release 1.0's routed hand-off database, which ``make`` still rebuilds from
the unchanged sources.

The patch
---------

eco/eco1.patch, applied by ``make eco1-source`` to a copy under ``build/eco1/src``:

* ``rtl/vpc_cfg.sv``: the group set takes LINE_EN and POWER_FLOOR only when every register is right
  and HOLD is 0 (``take_registers``), and the working set otherwise. The working set is loaded on the
  same condition as before.
* The model, its self-test, the generator of the config and parity cases, and their regenerated cases.
  Parity group 0x10D was added after the review (R25).
* The testbench reads its cases from a folder that the copy's design.json names (``CASE_DIR``).

How the ECO finds the change
----------------------------

Synthesis of the patched copy with release 1.0's settings (``make eco1-synth``) gives 87,857 cells
against 87,662, and the netlist differs in every unit, because the changed select moves synthesis's
choices everywhere. Its cones are therefore not copied as they come. flow/eco_cone.py compares the
new netlist with the hand-off netlist endpoint by endpoint: every input of a register, clock gate or
macro and every output port, 21,252 in all, by the name of its cell and pin. Both netlists are
simulated with the same 4,096 random patterns on every register output, macro output and input port,
each signal leaning to 1 or to 0 in some of the patterns. An endpoint whose pattern differs has
changed.

It then looks for the nets of the hand-off layout in front of the changed endpoints whose loads, moved
onto a net of the new netlist, make every endpoint behind them right, and takes the one that brings
the fewest cells. A net of the new netlist that the layout already carries is taken from the nearest
such net while the cell driving it stays within its fanout limit of 8. Otherwise the cell that drives
it in the new netlist is built, before an inverter behind an existing net. The new cells go into sites
that removed cells or fill held, nearest to the cells that they connect. flow/eco_apply.tcl then makes
the plan on the hand-off DEF with every start cell locked, fills the sites still empty, routes anew
only the nets that lost or gained a pin after an incremental global route, and writes the DEF, the
netlist and the GDS. The equivalence of the result with the patched RTL is what proves it, since the
patterns only find the change.

Prediction, before the layout run
---------------------------------

``make eco1-plan`` (build/eco1/plan/prediction.json, run of commit b286058):

* 80 of 21,252 endpoints changed: ``u_cfg.group_mask_q`` (16), ``u_cfg.group_floor_q`` (16),
  ``u_norm.mask_q`` (32, both row buffers) and ``u_recip.floor0_q`` (16). This is exactly the list that
  the review named from the RTL (R29, and the review's own reading of ``set_mask`` and ``set_floor``).
* 566 nets of the layout and 431 functions of the new netlist were tried as a pair, and 307 pairs put
  all the endpoints behind them right. The cheapest covers all 80: net ``_1920_``, which
  ``_2350_`` (sg13g2_nand2b_1) drives from ``registers_good`` and HOLD as ``!registers_good | !HOLD`` in
  release 1.0's select. Its four loads move to a buffer of ``_1922_``, the existing net that is
  ``registers_good & !HOLD``, whose driver has room for one more load.
* Predicted: 1 cell added (sg13g2_buf_2 ``eco1_0``), 1 removed (``_2350_``), no fill removed or added,
  5 nets touched. The buffer has the width of the removed cell and takes its sites.

After the layout run
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Predicted
     - ECO stage's count
     - Sign-off's frozen check
     - Goal
   * - Cells added
     - 1
     - 1
     - 1
     - at most 300
   * - Cells removed
     - 1
     - 1
     - 1
     - at most 300
   * - Fill removed or added
     - 0
     - 0
     - (not counted)
     - in the two above
   * - Cells resized
     - 0
     - 0
     - 0
     - at most 100
   * - Start cells moved
     - 0
     - 0
     - 0
     - 0
   * - Nets routed anew
     - 5 touched
     - 4 (the emptied ``_1920_`` is removed)
     - 5
     - at most 1,500

The frozen check (so_eco1_record2) found no change of ports, pins, pin order, outline, clock tree or
placement beyond ``_2350_``, which frozen.except names, and none on TopMetal1 or TopVia1. The router
left no violation and the antenna check none.

.. list-table:: Where the new cell went
   :header-rows: 1

   * - Cell
     - Master
     - Place (um)
     - Beside
   * - ``eco1_0`` (added)
     - sg13g2_buf_2
     - (246.24, 873.18), row orientation N
     - the sites of the removed ``_2350_``, in the west opening among ``u_cfg``'s cells
   * - ``_2350_`` (removed)
     - sg13g2_nand2b_1
     - (246.24, 873.18)
     -

runs/eco1_layout.png shows the hand-off of release 1.1 with ``eco1_0`` and its four loads marked
(``make layout-picture PICTURE_DEF=build/eco1/final/malatya_vpc.def PICTURE_MARK=...``).

Timing before and after
-----------------------

Block figures: release 1.0 from so_signoff4, release 1.1 from so_eco1_record2 (sign-off's extraction
of each layout, 5% OCV). The changed endpoints: ``make eco1-paths``, which times the 80 endpoints of
the prediction in mission mode on each layout with the parasitics that ``make views`` and ``make
eco1-views`` extracted.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Release 1.0
     - Release 1.1
   * - Setup, func, slow / typical / fast
     - +0.161 / +1.795 / +2.179
     - +0.161 / +1.795 / +2.179
   * - Hold, func, slow / typical / fast
     - +0.257 / +0.156 / +0.079
     - +0.257 / +0.156 / +0.079
   * - Recovery and removal, func, worst
     - +0.942 / +0.186
     - +0.942 / +0.186
   * - Setup, shift, slow
     - +15.791
     - +15.791
   * - Changed endpoints, setup, slow / fast
     - +1.694 / +5.281
     - +1.068 / +5.038
   * - Changed endpoints, hold, slow / fast
     - +0.663 / +0.204
     - +0.663 / +0.204

The worst changed endpoint in both releases is ``u_norm.mask_q[1][4]``, from ``u_cfg.line_en_q[1]``
through the parity tree. It loses 0.626 ns at slow, because the select now passes ``_2352_``
(sg13g2_nor2_1, now at its 8 loads) and the buffer, where release 1.0 had one sg13g2_nand2b_1. It keeps
1.068 ns, so no repair was needed and none was run. Slew, capacitance and fanout stay within their
limits at every corner.

Trials
------

.. list-table:: Plans on the same two netlists
   :header-rows: 1

   * - Plan
     - Added
     - Removed
     - Result
   * - The changed endpoints' whole new cones (no rectification point)
     - 221 cells, and up to 399 fill
     - 170 cells and 182 fill
     - Not laid out: 352 removed breaks the goal of 300. Planned on the netlist of the same RTL.
   * - Loads of ``_1920_`` moved onto ``_1922_`` itself
     - 0
     - 1
     - so_try_eco: equivalence and slack pass, electrical fails, fanout of ``_2352_/Y`` 11 (at most 8)
   * - An inverter of ``net9715`` (``_1922_`` inverted), in the sites of a fill cell
     - 1 and 4 fill
     - 1 and 1 fill
     - so_eco1_record: passes; changed endpoints +0.880 ns at slow. The frozen check fails when
       frozen.except names the removed fill cell, since sign-off counts no fill (so_try_eco2)
   * - A buffer of ``_1922_`` from the new netlist, in ``_2350_``'s sites (release 1.1)
     - 1
     - 1
     - so_eco1_record2: passes; changed endpoints +1.068 ns at slow

The first random patterns leaned the same way for every signal and found 65 of the 80 changed
endpoints. The plan was the same, since all 80 lie behind ``_1920_``, but the prediction named too
few. Each signal now leans apart, and the plan reports the endpoints behind the changed net beside
those that the patterns saw, which agree at 80.

What was checked and what was not
---------------------------------

* The equivalence of the ECO's netlist with the patched RTL (sign-off's equiv and rtl checks, and
  ``make check-eco1-equiv`` in CI) proves the change. The random patterns find it and are not a proof.
* The hand-off views of release 1.1 (``make eco1-views``): the LEF and both Liberty models are byte
  for byte equal to release 1.0's, and the rebuilt check compares them.
* Sign-off's frozen check counts no fill, so the ECO stage holds its own count, fill included, to the
  goals of 300 cells added and removed. A run with a bound of 1 was seen to fail.
* The ECO stage has no repair step. The touched paths kept +1.068 ns, and a repair would have had
  nothing to do.
* The whole-cone part of the plan, which takes an endpoint's whole new cone when no rectification
  point covers it, was only planned, never laid out or signed off.
* Metal density, the inside of the SRAM macros, gate-level simulation with delays and scan capture
  timing are not checked, as for release 1.0.
