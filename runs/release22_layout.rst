Release 2.2 layouts
===================

Release 2.2 is a new layout of release 2.1's floorplan, spare clusters and flow with three repairs at the ports (runs/release22_repairs.rst). Two full flows (``make route THREADS=8``) were run, and the second is the layout of the release.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL / flow
     - Sign-off on the layout
     - What it showed
   * - fl22_0
     - the reset repair alone, with the link hold taken from ``sync_q`` (commit bef4f7f), and the scan stitch change below
     - not run
     - The flow ran to the hand-off with the synchronizer's four flops. Its link hold was replaced before any sign-off (design review R60)
   * - fl22_1, so_t22_1
     - the three repairs (RTL of commit c8adc0a, flow of 7e02b70)
     - crossings (3 of 3), clocks, setup (+0.207 ns at slow), hold (+0.075 ns at fast), slew, load, fanout, constraints and exceptions passed; floorplan and scan targets met
     - The layout of the release

Scan stitch
-----------

The first flow stopped in placement with ``scan_chains: synchronizer stages do not pair up``. The stitch took every flop of the reset wrapper that feeds another of its flops as a first stage, and with ``meta_q``, ``sync_q``, ``core_q`` and ``link_q`` in a row it found three. The stitch and the floorplan check now take as the first stage only the flop that feeds another stage and is fed by none, so ``meta_q`` is followed at once by ``sync_q`` in its chain and the other two are ordinary flops. The floorplan and scan targets check of fl22_1 passed with eight chains of 1,106 or 1,107 flops, and sign-off's crossings check found ``rst_n`` with its synchroniser scheme.

Timing along the flow
---------------------

The flow's own timing at slow, before the repair stages on sign-off's parasitics, was within the range of release 2.1's flow (fl21_5 in brackets): placement -0.39 (-0.55) ns, after the tree +0.282 (+0.282) ns, global route -0.327 (-1.640) ns and detailed route -0.648 (-2.157) ns with 40 (537) failing endpoints, which the repair and ECO stages on sign-off's parasitics then mend. Sign-off on the hand-off (so_t22_1, ``signoff run ... --only crossings,clocks,slack,electrical,sdc,constrained,exceptions -j 8``):

.. code-block:: text

   PASS  crossings    3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          20 of 20 items passed
   setup +0.207 ns (slow), hold +0.075 ns (fast), clock skew 0.658 ns, port skew 0.165 ns, mean arrival 2.543 ns (slow)

The views of fl22_1 (``make views``) lie within 12.6 ps of the flat layout's port slacks (``in_data[28]`` hold at slow), and the LEF equals release 2.0's committed one in outline, pins, pin order and supply pins; the antenna figures of 193 of the 197 pins differ.
