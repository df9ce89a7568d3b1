Release 2.2 figures at the ports
================================

Several sentences of the specification and the interface were false or missing (the front end's rate, the place of the ``out_ready`` register, ``cfg_err``'s delay, the end of a reset). The figures that replace them were measured on release 2.2's RTL (as of commit 7e02b70) with a scratch copy of the testbench that prints internal events (``u_cfg.start``, ``u_stall.ready_q``, the reset wrapper's flops), built with the simulator as the bench is, and on the hand-off DEF of fl22_1. The scratch copy is not committed, since the bench may not reach inside the design. No test and no layout run was added for these figures.

Front end rate
--------------

The workload run (source and sink always ready) takes the first tone in 272 cycles on the west link and the second in 281. In that tone, rows 0 to 6 come in on 112 consecutive cycles and rows 7 to 15 have ``in_ready`` low for 1, 1, 2, 2, 3, 3, 4, 4 and 5 cycles, since a row is scaled only once its own diagonal's reciprocal is ready and the diagonal comes later in each row. The next tones take 521 and then 512 cycles, because the array takes 512 cycles a tone at LANES = 8.

cfg_err delay
-------------

For every ``in_first`` beat transferred at edge n, the edge at which ``u_cfg.start`` is taken (``cfg_err`` high after it on an error) was recorded, and the edges with ``ready_q`` low between the two were subtracted.

.. list-table::
   :header-rows: 1

   * - Runs
     - Start at edge n + d, largest d without stall edges
   * - workload (groups back to back at full rate)
     - 6
   * - config, mask, midfirst
     - 6 to 7
   * - parity, saturate, zerodiag
     - 8
   * - reset
     - 9
   * - stalls, seeds 1 to 20
     - 2 to 9 (up to 450 with the stall edges counted, seed 16)

The smallest d is 2 in every run. The interface gives n+2 as the earliest edge and 7 cycles as the most that the front end added in these runs. This is a measured bound, not a proved one.

End of a reset
--------------

With the clock running and ``rst_n`` rising a quarter period after a falling edge, counting the first edge that samples it high as edge 1: ``sync_q`` is high after edge 2, ``core_q`` after edge 3, the release registers after edge 4, ``bist_en`` is first taken by the mode register at edge 5, and ``in_ready`` is high after edge 6 with ``out_ready`` high. On release 2.1's RTL the same probe gave the release registers after edge 3 and ``bist_en`` first taken at edge 4.

Place of the out_ready register
-------------------------------

On the hand-off DEF of fl22_1 (SHA-256 bd2d779e...), ``u_stall.ready_q`` stands at (840.0, 691.7) um and the ``out_ready`` pin at (2260.9, 121.8) um, 1,421 um east and 570 um south of the register. The flow's placement stage puts it there (the east edge of the west opening, level with the middle band). Following its output net through buffers and inverters, the ``run`` tree reaches 804 cell pins through 189 repeaters, which lie up to 479 um west, 1,386 um east, 673 um south and 881 um north of it (the stall timing check counts 615 loads, the endpoints it times). On release 2.1's hand-off DEF the register stood at (935.5, 703.1) um, and the same count gave 201 repeaters and 819 pins.
