Release 2.0 layouts
===================

Release 2.0 is a new implementation of release 1.1's function with the power plan of the specification (Power recovery). Four full flows (``make route THREADS=8``) led to the layout that was signed off. Each was judged by sign-off's own checks on its hand-off DEF, with separate output folders.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL / flow
     - Sign-off on the layout
     - What it showed
   * - fl2_1, so_p1
     - power RTL without the hub reset; unit gates at the root, every other gate moved to the centre of its registers before the tree
     - power 133.53 mW; setup -0.128 ns (one endpoint), every other slack met, worst hold +0.092 ns; IR 0.140%
     - The savings hold on a routed layout (design review R37). The one miss is the reset port at a test-mode select's unused input
   * - fl2_2, so_t2
     - RTL dc55b63; flow bounds the reset port to the selects' inputs by the period
     - recovery -1.396 ns (7 endpoints), hold -0.126 ns at fast (1)
     - The bound on the selects' inputs ended the timing through them in the flow, so the release registers' reset net was left as a chain of ten small buffers
   * - fl2_3, so_t3
     - RTL dc55b63; the mission bound ends at the synchronizer's flops (commit 3a98f82)
     - every slack met: setup +0.104 ns, hold +0.064 ns at fast; power 135.05 mW
     - The pin placer had moved 118 signal pins for the new netlist (``make check-abstract``), so the abstract was not release 1.1's
   * - fl2_4
     - RTL dc55b63; pins from release 1.1's abstract (commit 1f57027)
     - see the release run
     - The layout of the release

Reset bound
-----------

``constraints/common.sdc`` bounded every path from ``rst_n`` by one period in both modes. In the mission mode ``test_mode`` is held at 0, so the port reaches only the synchronizer's flops, but the timer ends the bound at the unused input of each test-mode select as well. The flow, which leaves ``test_mode`` free and bounds the port by the shift period, never repaired that wire, and on fl2_1 the port reached one select in 7.676 ns:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: _2214_/A1 (internal path endpoint)
     0.5763 ^ input19920/X (sg13g2_buf_1)   ... 15 buffers ...
     7.6761 ^ _2214_/A1 (sg13g2_mux2_1)
     7.5480   max_delay
    -0.1281   slack (VIOLATED)

Bounding the selects' inputs in the flow (fl2_2) made them ends of paths there, which cut the timing through the selects for every other path, and sign-off then found the synchronizer's output reaching a release register in 7.1 ns through ten ``sg13g2_buf_1``:

.. code-block:: text

   Startpoint: u_reset_sync.sync_q$_DFF_PN0_
   Endpoint: u_reset_sync.release_q[13]$_DFF_PP0_ (recovery check)
     3.6892 ^ u_reset_sync._04_/X (sg13g2_mux2_1)
    10.3764 ^ u_reset_sync.release_q[13]$_DFF_PP0_/RESET_B
    -1.3961   slack (VIOLATED)

The fix is in the constraints: the mission mode bounds the port to the synchronizer's flops only, which is every path that it has with ``test_mode`` at 0, and the shift mode bounds it to every register. Flow and sign-off now time the same paths, and fl2_3 met every slack check.

Pins
----

The floorplan placed the pins with the pin placer inside each side's span, and its result follows the netlist. fl2_3's abstract differed from release 1.1's in 118 signal pins, which ``make check-abstract`` caught. From commit 1f57027 the floorplan places each signal pin with the layer and shape that release 1.1's committed LEF gives, stops if the ports and that LEF disagree, and checks that each pin still lies on its side within its span. fl2_4's floorplan DEF has all 197 pins of release 1.1's hand-off DEF at the same places.

Not checked on these trials: DRC, LVS and the own checks, which the release run makes.
