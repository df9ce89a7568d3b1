=============================
malatya-vpc integration notes
=============================

``malatya_vpc`` is one flat hard block in IHP SG13G2, with one clock and one reset. It sits between the estimation memory, whose link enters on the west edge, and the precoder, whose coefficient store takes the output link on the east edge. Its ports and their rules are specified in doc/interface.rst, and its function, floorplan and clocking in doc/plan.rst. Every figure below names the run that made it (runs/table.rst). The figures come from the layout of release 2.2 (commit 1f42b92, run so_release22) unless they name an earlier release.

Release 2.2.1
=============

Release 2.2.1 is release 2.2's netlist and layout, with the same hand-off DEF and views (so_release221). Only checks at the top of the RTL changed, which synthesis ignores: in release 2.2's RTL the link-hold checks stop a simulation at the first edge in mission mode after a reset in test mode with no clock edge. Simulations of the chip that run the block's RTL take release 2.2.1's ``rtl/malatya_vpc.sv``.

Release 2.2
===========

Release 2.2 is a new layout on release 2.1's outline, pins, clock and spare clusters, with three repairs at the ports (doc/plan.rst). For the chip:

* Reset: ``rst_n`` now acts on clock edges. In mission mode it reaches only the block's synchronizer, so the clock must run while ``rst_n`` is low, at power-up too, and a low level must span two rising edges to reset the block for certain. Both links transfer as usual for two edges after the first edge that samples ``rst_n`` low, and then every link output is low until the release, changing only on rising edges within its port budget (Clock and reset below). After test mode the block must be reset in mission mode before use.
* Configuration: a group start that finds a wrong register gives that group alone the reset values (0xFFFF, 0x0040) and pulses ``cfg_err``, and the working set stays as it was, as the VDSL2 vectoring requirements state. Releases 1.1 to 2.1 gave such a group the working set. Software that rewrites a register after a ``cfg_err`` works as before.
* BIST: ``bist_we`` and ``bist_re`` are ignored while ``bist_en`` is low. A reset ends a BIST session, so ``bist_en`` must be low while ``rst_n`` is low.
* Unchanged: the outline, every signal pin at release 2.0's place, layer and shape, the pin order, the TopMetal1 supply straps, the port budgets, scan and the spare clusters. ``make check-abstract`` finds release 2.2's LEF equal to release 2.0's but for the antenna figures of 193 of the 197 pins.
* Changed: the GDS, the netlists, the SPEF and the Liberty models. Take all of them from release 2.2's views. The models' late clock arrival at their reference register is 2.671 ns at slow (2.793 ns in release 2.1), so the chip's tree is balanced again.
* Power over the workload's busy window is 131.88 mW at the typical corner, against 135.31 mW in release 2.1 and a goal of at most 139.0 mW (so_release22).

Release 2.1
===========

Release 2.1 is a new layout of release 2.0's function on the same outline, pins and clock, with spare cells in the base layers for a later fix in metal alone (doc/plan.rst, Spare cells and metal-only changes). Its one RTL change makes each test-mode select of the reset synchronizer one kept multiplexer cell (doc/plan.rst, Reset). For the chip:

* Unchanged: the outline, every signal pin at release 2.0's place, layer and shape, the pin order, the TopMetal1 supply straps, the port budgets, the function at the ports, the reset, scan and the BIST protocol. ``make check-abstract`` compares release 2.1's LEF with release 2.0's committed one (kept as views/malatya_vpc_2.0.lef): the outline, pin order, pins and supply pins are equal, and only the antenna figures of 195 of the 197 pins differ. The chip's antenna check takes them from the new LEF.
* Changed: the GDS, the netlists, the SPEF and the Liberty models. Take all of them from release 2.1's views.
* The netlists now hold 120 spare clusters, 1,320 cells named ``spare_rNN_cNN_uK`` (a reset flop, two inverters, an AOI22, an OAI21, a NAND2, a NOR2 and a two-drive buffer) and ``spare_rNN_cNN_tieK`` (three low ties). Their inputs are on the ties, their outputs are open, and each spare flop's clock and reset pins are tied, so they load no clock tree and are in no scan chain. A chip-level netlist check, LVS or power analysis sees them as cells with no function; their leakage is part of the block's power. Keep them: they are the cells that a later metal-only fix connects.
* The clock insertion delay rose again, by about 0.38 ns at slow and 0.18 ns at fast, because the tree built on the new floorplan has one more level (Clock and reset below). The Liberty models carry it. Balance the chip's tree to the new arrival.
* Power over the workload's busy window is 135.31 mW at the typical corner, against 133.58 mW in release 2.0 and a goal of at most 139.0 mW. The spare cells take no dynamic power and 0.00015 mW of leakage. The power breakdown of so_release21 puts the difference in the clock-tree buffers, 18.62 against 16.62 mW in release 2.0 (pb_release20), with one more tree level; the rest of the block takes 0.4 mW less.

Release 2.0
===========

Release 2.0 is a new layout of release 1.1's function on the same outline, pins and clock. Clock gates on registers that load in few cycles, and on the BIST registers, cut the power over the workload's busy window at the typical corner from 154.65 mW in release 1.1 (so_release11) to 133.58 mW (so_release20b), against a goal of at most 139.0 mW (doc/plan.rst, Power recovery). For the chip:

* Unchanged: the outline, every signal pin at release 1.1's place, layer and shape, the pin order, the TopMetal1 supply straps, the port budgets, the function at the ports, the reset and the BIST protocol. ``make check-abstract`` compares release 2.0's LEF with release 1.1's committed one (views/malatya_vpc_1.1.lef at release 2.0's commit): the outline, pin order, pins and supply pins are equal, and only the antenna figures of 195 of the 197 pins differ, since other cells now sit behind each pin. The chip's antenna check takes them from the new LEF.
* Changed: the Liberty models (port timing, the clock insertion delay, which rose by about 0.3 ns, and power), the GDS, the netlists and the SPEF. Take all of them from release 2.0's views.
* BIST: the BIST registers of the hubs, the joins and the SRAM wrappers now stop seven edges after ``bist_en`` falls. The protocol is unchanged: an idle cycle after each change of ``bist_en``, and the last read's data on ``bist_rdata`` as before.

Release 1.1 differed from release 1.0 only in what a group start does when it finds a wrong configuration register: the group keeps the working set, where release 1.0 gave it the reset values (0xFFFF, 0x0040). Releases 2.0 and 2.1 keep release 1.1's rule, and release 2.2 returns to release 1.0's, which the requirements state. ``cfg_err`` pulses as in release 1.0, so software that rewrites a register after a ``cfg_err`` works with every release. doc/interface.rst gives the rule.

Views
=====

``make views`` writes every view from the hand-off layout (``build/flow/final``) and its extracted parasitics into ``build/flow/views``, and reads each back before it is used. ``make signoff`` builds them ahead of the sign-off run, whose rebuilt check compares the committed LEF and Liberty models in views/ with the new ones.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - File in build/flow/views
     - Contents
     - Committed
   * - ``malatya_vpc.gds``
     - Merged layout with the SRAM macros and the standard cells, the stream that sign-off's DRC and LVS read
     - no
   * - ``malatya_vpc.lef``
     - Outline, every signal pin on its edge and layer with its antenna figures, VDD and VSS on TopMetal1, Metal1 to TopMetal1 obstructed over the whole block, nothing on TopMetal2
     - views/
   * - ``malatya_vpc_slow_1p08V_125C.lib``
     - Port timing at 1.08 V and 125 C on the slow corner's parasitics (maximum RC)
     - views/
   * - ``malatya_vpc_fast_1p32V_m40C.lib``
     - Port timing at 1.32 V and -40 C on the fast corner's parasitics (minimum RC), for hold
     - views/
   * - ``malatya_vpc.v``, ``malatya_vpc_pg.v``
     - Final netlist without and with supply pins, scan chains stitched, macros as instances, no fill cells
     - no
   * - ``malatya_vpc_slow_1p08V_125C.spef``, ``malatya_vpc_fast_1p32V_m40C.spef``
     - Sign-off's extraction of the hand-off layout at each corner
     - no
   * - ``malatya_vpc_func.sdc``, ``malatya_vpc_shift.sdc``
     - The block's own constraints of each mode as they apply to this layout, every port budget a number, reading no other file
     - no

The Liberty models are written one corner a session, so the fast model carries the fast clock-to-output times, and from the func constraints without a driving cell on ``clk``, since the chip's tree drives that pin. Their setup and hold arcs hold the block's 5% on-chip variation. The clock-to-output arcs and the clock tree are nominal, so the chip derates the block's cells as its own and puts no derate on its checks. Read back in a top that holds the block as a black box, with the specification's port budgets, every port's setup and hold slack lies within 50 ps of the block's own flat timing at the same corner (views/README.rst gives the figures of each corner).

Outline and pins
================

The die is 2261.28 x 1746.36 um (3,949,009 um2), with a core of 2241.12 x 1723.68 um and a margin of 10.08 um in x and 11.34 um in y. The outline was frozen with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 56 10 10 12

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span from the south or west corner
   * - West
     - ``in_valid``, ``in_first``, ``in_cfg``, ``in_data[31:0]``, ``in_group[10:0]``, ``in_ready``
     - 47
     - Metal3
     - 310.8 to 453.6 um
   * - East
     - ``out_valid``, ``out_first``, ``out_last``, ``out_data[31:0]``, ``out_group[10:0]``, ``out_ready``, ``cfg_err``
     - 48
     - Metal3
     - 18.9 to 123.9 um
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``bist_en``, ``bist_sel[3:0]``, ``bist_addr[8:0]``, ``bist_wdata[31:0]``, ``bist_we``, ``bist_re``, ``bist_rdata[31:0]``
     - 100
     - Metal2
     - 15.4 to 1018.6 um
   * - North
     - none
     - 0
     -
     -

The LEF gives each pin's exact box. Every input pin carries its gate area (0.11 to 3.87 um2, ``clk`` the largest) and the diode area of any protection diode that the block placed on its net, and every output its diffusion area (0.63 to 0.71 um2 in release 2.1's LEF), all taken from the cells on the pin's net and checked against the layout. In release 2.1 only ``bist_we``, ``scan_in[1]``, ``scan_in[5]`` and ``scan_in[7]`` have a diode inside the block (2.0154 um2; in release 2.0 other pins had them, so take the figures from the LEF of the release in use), so the chip protects the wires that it routes to every other input by its own antenna rules. The block's own wiring passes the kit's antenna rules.

Signals inside the block use Metal2 to Metal5, and its supply uses the Metal1 rails, Metal5 straps over the SRAM macros and TopMetal1 straps. The LEF obstructs Metal1 to TopMetal1 over the whole block, so the chip routes over it on TopMetal2 only.

Power
=====

The block's supply pins are vertical TopMetal1 straps, VDD and VSS alternating, 5.0 um wide at a pitch of 100.8 um, over the whole height of the core. The chip's horizontal TopMetal2 straps cross them and join them with TopVia2 at every crossing. The macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are joined to VDD and VSS inside the block.

The specification gives the block 3% of the supply per rail for static IR drop. Over the busy window of the workload (18,119 to 43,050 ns of the workload run), at the typical corner and fed from the TopMetal1 straps, sign-off measured 0.103% (1.23 mV) on VDD and 0.193% (2.31 mV) on VSS at 131.88 mW on release 2.2's layout (so_release22), 0.236% (2.83 mV) and 0.155% (1.86 mV) at 135.31 mW on release 2.1's (so_release21), and 0.077% (0.93 mV) and 0.149% (1.78 mV) at 133.58 mW on release 2.0's (so_release20b). Release 1.1 gave 0.112% and 0.129% at 154.65 mW over the same window (so_release11), as did release 1.0's layout (so_power_1p0_busy, runs/power_busy_window.rst). Over the whole workload run, which ends with a 10.5 us idle window, release 1.0 gave 0.104% and 0.095% at 104.71 mW (so_signoff4). Use the busy window's figures for the chip's budget. The chip's own drop to those straps adds to that, so the chip's grid may use the rest of its budget less the block's figure.

Clock and reset
===============

``clk`` runs at 132.48 MHz (7.548 ns) in the func mode and 25 MHz in the shift mode. The block has no other clock and generates none. Port budgets count from the mean clock arrival at the block's registers, so the chip balances its tree to ``clk`` with the block's insertion delay. Sign-off's clocks check measured that mean as 2.543 ns at the slow corner and 1.115 ns at the fast corner, with every port register within 0.165 ns of it (so_release22; 2.660 and 1.178 ns in release 2.1, 2.283 and 0.997 ns in release 2.0, 1.989 and 0.885 ns in releases 1.0 and 1.1). The Liberty models give the arrival at a reference register near that mean with the block's 5% on-chip variation: 2.671 ns late and 2.416 ns early at the slow corner, and 1.170 ns late and 1.059 ns early at the fast corner (views of fl22_1, the layout of so_release22; 2.793, 2.527, 1.237 and 1.119 ns in release 2.1). Inside, the SRAM macros are clocked about 0.7 ns ahead of the registers around them. That skew is planned and stays inside the block.

.. list-table:: Port budgets of the specification, counted from the mean clock arrival
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``in_*``
     - 4.0 ns
     - 4.0 ns (``in_ready``)
   * - ``out_*``
     - 3.0 ns (``out_ready``)
     - 3.0 ns
   * - ``cfg_err``
     -
     - 3.0 ns
   * - every other port, and every port in shift
     - half the period
     - half the period

``rst_n`` is active low and asynchronous to ``clk``. In mission mode it reaches only the data input of the block's two-flop synchronizer, so the chip may drive it from any source whose low level spans at least two rising edges of ``clk``, and the clock must run while it is low, at power-up too, since with the clock stopped it has no effect. Every assertion and release then follows a clock edge. With ``rst_n`` first sampled low at edge k, both links transfer as usual up to edge k+2, and ``in_ready``, ``out_valid``, ``out_first``, ``out_last``, ``out_data``, ``out_group`` and ``cfg_err`` are low after edge k+2 and change only on rising edges within their port budgets. The engine is cleared after edge k+2, so no transfer is taken by logic in reset. Reset acts on the engine alone. Its partners need no reset with it, because the engine resynchronizes on the next ``in_first`` and every output group carries its number on ``out_group``. A group cut by the reset ends without ``out_last``, and the store drops it. The configuration registers return to their reset values, so the source must send its configuration again, and the controller that drives ``rst_n`` must restart it, since nothing at the ports shows that a reset took place. Counting the first edge at which ``rst_n`` is sampled high as edge 1, ``in_ready`` rises after edge 6 at the earliest and ``bist_en`` is first sampled at edge 5. The block bounds ``rst_n`` by one period from the port to the synchronizer without clock latency, which the models show as a setup check against ``clk``; the chip can leave that check out.

With ``test_mode`` = 1 the synchronizer is bypassed and ``rst_n`` reaches every register directly, and every clock gate is open. The function is then that of mission mode, except that ``rst_n`` acts on every register at once. The chip holds ``test_mode`` and ``scan_en`` at 0 in mission mode.

Output link rule
================

``out_ready`` must not depend on ``out_valid``. A low ``out_ready`` stops the whole engine on the next cycle, its input included, so ``out_valid`` cannot rise while ``out_ready`` waits for it, and the engine and the precoder would wait on each other from reset on. The precoder may lower ``out_ready`` at any time and for any number of cycles. ``out_ready`` is registered in ``ready_q``, the first flop after the pin with no logic before it, and the engine holds on the next edge, without losing or repeating a beat. ``ready_q`` does not stand beside its pin: the placement puts it 1,421 um west and 570 um north of it, where the three logic bands meet, so that the enable tree reaches every band without a detour, and the port's path takes that way within its 3.0 ns input budget (hand-off DEF of so_release22).

Scan
====

The block has eight scan chains, from ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by location from ``sg13g2_sdfrbpq`` flops. In releases 2.1 and 2.2 they hold 1,106 or 1,107 flops each (floorplan and scan targets checks of so_release21 and so_release22), and in release 1.0 1,110 or 1,111 (so_signoff4). Release 2.0's chains passed the same check of so_release20b, and their lengths are not recorded. The 120 spare flops are in no chain: their clock, reset and data pins are tied until a fix in metal uses them, and such a flop stays unscanned. With ``test_mode`` = 1 every clock gate is open and the reset synchronizer is bypassed, and with ``scan_en`` = 1 the chains shift. ``rst_n`` is held high during shift. Shift is timed at 25 MHz. Capture, with ``scan_en`` = 0 and ``test_mode`` = 1, is not timed as a mode of its own. The SRAM macros are not in the chains and are tested through BIST.

BIST
====

The SRAM macros are tested one at a time through the BIST ports:

1. Bring the engine to rest. Either reset it, or wait until every complete group sent in has left with its ``out_last`` and the input has stopped at a group boundary.
2. Raise ``bist_en`` with ``bist_we`` and ``bist_re`` low, and keep them low in the next cycle too.
3. Select the macro with ``bist_sel`` (0 to 7 lane banks, 8 row bank, 9 and 10 shadow banks).
4. Write words with ``bist_we``, ``bist_addr`` and ``bist_wdata``, and read them with ``bist_re``. A read sampled at edge n appears on ``bist_rdata`` after edge n+6 and stays until the next read completes. Never raise ``bist_we`` and ``bist_re`` in one cycle.
5. Keep both strobes low for one cycle, lower ``bist_en``, and keep them low for one more cycle.

``bist_en`` is registered inside the block, so ``in_ready`` and ``out_valid`` are low from the second edge after ``bist_en`` rises until the second edge after it falls. BIST leaves arbitrary data in the banks, which is harmless because every bank word is written before it is read. Functional traffic can follow at once, starting with an ``in_first`` beat.

What is not checked
===================

* Metal density. The block carries no metal fill, so the kit's density rules cannot hold inside it, and sign-off's DRC leaves them out. The chip's fill covers the block.
* The inside of the SRAM macros in DRC and LVS. Sign-off reads them as black boxes, as the kit delivers them.
* Antenna figures in the LEF beyond the gate and diode areas. The partial metal areas are the layout tool's own and were not compared with the layout.
* Gate-level simulation with delays. The netlist is simulated without delays, and its timing rests on static timing.
* Scan capture as a timed mode, and the scan chains in the equivalence proof, which holds ``scan_en`` at 0. A shift simulation through every chain covers them.

Known limits
============

* ``LANES`` is 8, which refreshes all 4,096 tones in 15.8 ms.
* The block reports nothing but ``cfg_err``, a pulse per erroneous group start. It has no status for idle, abandoned groups or dropped beats.
* The engine does not check ``in_group``. It passes whatever number the source gives with ``in_first``.
* An abandoned group (a new ``in_first`` before 512 matrix beats) never appears at the output, and the store keeps its previous coefficients for those tones.
* The kit's SRAM fast model is characterized at -55 C and the standard cells' at -40 C. The fast view combines the two as the kit provides them.
