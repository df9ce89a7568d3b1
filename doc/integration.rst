=============================
malatya-vpc integration notes
=============================

``malatya_vpc`` is one flat hard block, IHP SG13G2, with one clock and one reset. It sits between the estimation memory, whose link enters on the west edge, and the precoder, whose coefficient store takes the output link on the east edge. Its ports and their rules are specified in doc/interface.rst, and its function, floorplan and clocking in doc/plan.rst. The block is not signed off yet, and no view has been delivered. The sizes below come from the trial synthesis at LANES = 8 (84,345 cells, runs/synthesis_trial.rst).

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - View
     - Contents
     - Status
   * - GDS
     - Merged layout with the SRAM macros and standard cells
     - not yet produced
   * - LEF
     - Outline, pins, TopMetal1 supply pins, obstructions on Metal1 to TopMetal1
     - not yet produced
   * - Liberty, slow
     - Port timing at 1.08 V, 125 C, with the block's insertion delay
     - not yet produced
   * - Liberty, fast
     - Port timing at 1.32 V, for hold
     - not yet produced
   * - Netlist
     - Verilog netlist with scan stitched, macros as instances
     - not yet produced
   * - SPEF
     - Extracted parasitics of the routed block
     - not yet produced
   * - SDC, func
     - 7.548 ns clock, port budgets, ``scan_en`` = ``test_mode`` = 0
     - not yet produced
   * - SDC, shift
     - 40 ns clock, ``scan_en`` = ``test_mode`` = 1, every port at half the period
     - not yet produced

The Makefile builds every view from a clean checkout. Its target and output folder are recorded here once the views exist.

Outline and pins
================

The outline is a rectangle of 2222.40 x 1716.12 um, with a core of 2202.24 x 1693.44 um and a margin of 10.08 um in x and 11.34 um in y. The flow sizes the outline from each synthesized netlist for 62% utilization at 1.3:1, so the delivered outline may differ slightly from these trial figures, and the LEF gives the exact size.

.. list-table::
   :header-rows: 1
   :widths: 14 56 12 18

   * - Edge
     - Ports
     - Signal pins
     - Layer
   * - West, whole edge
     - ``in_valid``, ``in_first``, ``in_cfg``, ``in_data[31:0]``, ``in_group[10:0]``, ``in_ready``
     - 47
     - Metal3
   * - East, south end (about 105 um)
     - ``out_valid``, ``out_first``, ``out_last``, ``out_data[31:0]``, ``out_group[10:0]``, ``out_ready``, ``cfg_err``
     - 48
     - Metal3
   * - South, west 0.99 mm
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``bist_en``, ``bist_sel[3:0]``, ``bist_addr[8:0]``, ``bist_wdata[31:0]``, ``bist_we``, ``bist_re``, ``bist_rdata[31:0]``
     - 100
     - Metal2
   * - North
     - none
     - 0
     -

The exact pin positions are in the LEF. Signals inside the block are routed on Metal2 to Metal5, and its supply uses Metal1 rails, Metal5 straps over the SRAM macros and TopMetal1 straps. The chip routes nothing over the block below TopMetal2.

Clock and reset
===============

``clk`` runs at 132.48 MHz (7.548 ns) in the func mode and 25 MHz in the shift mode. The block has no other clock and generates none. Port budgets count from the mean clock arrival at the block's registers, so the chip balances its tree to ``clk`` with the block's insertion delay from the Liberty view (insertion delay: not yet run). Inside, the SRAM macros are clocked about 0.7 ns ahead of the registers around them. That skew is planned and stays inside the block.

``rst_n`` is active low. It asserts asynchronously and is released through the block's two-flop synchronizer, so the chip may drive it from any source. While it is low, and until the release, ``in_ready`` and ``out_valid`` are low. Reset acts on the engine alone. Its partners need no reset with it, because the engine resynchronizes on the next ``in_first`` and every output group carries its number on ``out_group``. A group cut by the reset ends without ``out_last``, and the store drops it. The configuration registers return to their reset values, so the source must send its configuration again. With ``test_mode`` = 1 the synchronizer is bypassed, and ``rst_n`` reaches every register directly. The block's SDC bounds that path to 5.0 ns and checks no removal, since the release is synchronized in the func mode.

Output link rule
================

``out_ready`` must not depend on ``out_valid``. A low ``out_ready`` stops the whole engine on the next cycle, its input included, so ``out_valid`` cannot rise while ``out_ready`` waits for it, and the engine and the precoder would wait on each other from reset on. The precoder may lower ``out_ready`` at any time and for any number of cycles. ``out_ready`` is registered at the east port, and the engine reacts one cycle later, without losing or repeating a beat.

Power
=====

The block's supply pins are vertical TopMetal1 straps, VDD and VSS, 5.0 um wide every 100.8 um, over the whole height of the core. The chip's horizontal TopMetal2 straps cross them and connect with vias at every crossing, and TopMetal2 over the block belongs to the chip. The macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are joined to VDD and VSS inside the block.

The block holds its static IR drop to 3% per rail, VDD and VSS each, measured from its TopMetal1 pins (static IR drop: not yet run). The chip's own drop to those pins adds to it, so the chip's grid must keep its drop within the chip's share of the supply budget.

Scan
====

The block has eight scan chains, from ``scan_in[7:0]`` to ``scan_out[7:0]``, made of ``sg13g2_sdfrbpq`` flops stitched by location. With ``test_mode`` = 1 every clock gate is open and the reset synchronizer is bypassed, and with ``scan_en`` = 1 the chains shift. Shift is timed at 25 MHz. Capture, with ``scan_en`` = 0 and ``test_mode`` = 1, is not timed as a mode of its own. The chain lengths and order come with the netlist (chain lengths: not yet run). The SRAM macros are not in the chains and are tested through BIST.

BIST
====

The SRAM macros are tested one at a time through the BIST ports:

1. Bring the engine to rest. Either reset it, or wait until every complete group sent in has left with its ``out_last`` and the input has stopped at a group boundary.
2. Raise ``bist_en`` with ``bist_we`` and ``bist_re`` low, and keep them low in the next cycle too.
3. Select the macro with ``bist_sel`` (0 to 7 lane banks, 8 row bank, 9 and 10 shadow banks).
4. Write words with ``bist_we``, ``bist_addr`` and ``bist_wdata``, and read them with ``bist_re``. A read sampled at edge n appears on ``bist_rdata`` after edge n+6 and stays until the next read completes. Never raise ``bist_we`` and ``bist_re`` in one cycle.
5. Keep both strobes low for one cycle, lower ``bist_en``, and keep them low for one more cycle.

``bist_en`` is registered inside the block, so ``in_ready`` and ``out_valid`` are low from the second edge after ``bist_en`` rises until the second edge after it falls. BIST leaves arbitrary data in the banks, which is harmless because every bank word is written before it is read. Functional traffic can follow at once, starting with an ``in_first`` beat.

Known limits
============

* Not signed off. Every timing and power figure is an estimate until its run is recorded in runs/.
* ``LANES`` is 8, which refreshes all 4,096 tones in 15.8 ms.
* The block reports nothing but ``cfg_err``, a pulse per erroneous group start. It has no status for idle, abandoned groups or dropped beats.
* The engine does not check ``in_group``. It passes whatever number the source gives with ``in_first``.
* An abandoned group (a new ``in_first`` before 512 matrix beats) never appears at the output, and the store keeps its previous coefficients for those tones.
* The kit's SRAM fast model is characterized at -55 C and the standard cells' at -40 C. The fast view combines the two as the kit provides them.
* Only the func and shift modes are timed. Scan capture is not a timed mode.
