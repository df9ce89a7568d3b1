=======================
malatya-vpc interface
=======================

The engine takes channel matrices and configuration words on a 32-bit valid/ready link at the west edge and returns precoder coefficients, one complete two-tone group at a time, on a 32-bit valid/ready link at the east edge. The arithmetic behind the output values is in doc/plan.rst, and the model in model/vpc_model.py, with the patch of release 1.1 applied, is the bit-exact reference. This document specifies release 1.1.

Ports
=====

The top module is ``malatya_vpc``, with the parameter ``LANES`` = 8. The RTL also accepts 4, but the block is built at 8 only. Every port but ``rst_n`` is timed against the single clock ``clk``. Budgets are external delays in the func mode, counted from the mean clock arrival at the block's registers. Every input is driven by ``sg13g2_buf_4``, every output carries 20 fF, and the minimum external delay is 0 ns. In the shift mode (40 ns) every port has half of the period.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 8 18 44

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - 7.548 ns period
     - Clock, 132.48 MHz
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous
     - Reset, active low. Sampled by a two-flop synchronizer, so it acts on clock edges (see Reset below). With ``test_mode`` = 1 it acts on every register at once
   * - ``in_valid``
     - in
     - 1
     - west
     - 4.0 ns input
     - Input beat valid
   * - ``in_first``
     - in
     - 1
     - west
     - 4.0 ns input
     - On a matrix beat, starts a group (h(0,0) of the even tone)
   * - ``in_cfg``
     - in
     - 1
     - west
     - 4.0 ns input
     - 1: configuration word, 0: matrix beat
   * - ``in_data``
     - in
     - 32
     - west
     - 4.0 ns input
     - Matrix entry or configuration word
   * - ``in_group``
     - in
     - 11
     - west
     - 4.0 ns input
     - Group number, sampled only on a matrix beat with ``in_first`` = 1
   * - ``in_ready``
     - out
     - 1
     - west
     - 4.0 ns output
     - Input beat ready, from a flop
   * - ``out_valid``
     - out
     - 1
     - east
     - 3.0 ns output
     - Output beat valid
   * - ``out_first``
     - out
     - 1
     - east
     - 3.0 ns output
     - Beat 0 of a group
   * - ``out_last``
     - out
     - 1
     - east
     - 3.0 ns output
     - Beat 511 of a group
   * - ``out_data``
     - out
     - 32
     - east
     - 3.0 ns output
     - Coefficient P(i,j), Q1.14
   * - ``out_group``
     - out
     - 11
     - east
     - 3.0 ns output
     - Group number, on every beat of the group
   * - ``out_ready``
     - in
     - 1
     - east
     - 3.0 ns input
     - Output beat ready, registered by the first flop after the pin, with no logic before it
   * - ``cfg_err``
     - out
     - 1
     - east
     - 3.0 ns output
     - One-cycle pulse for each group start that found a wrong configuration register, from a flop
   * - ``scan_en``
     - in
     - 1
     - south
     - 50% of period
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - south
     - 50% of period
     - Opens every clock gate and bypasses the reset synchronizer. The function is that of mission mode, except that ``rst_n`` acts on every register at once
   * - ``scan_in``
     - in
     - 8
     - south
     - 50% of period
     - Scan chain inputs, one per chain
   * - ``scan_out``
     - out
     - 8
     - south
     - 50% of period
     - Scan chain outputs (tied low in the RTL until stitching)
   * - ``bist_en``
     - in
     - 1
     - south
     - 50% of period
     - BIST mode
   * - ``bist_sel``
     - in
     - 4
     - south
     - 50% of period
     - Macro select
   * - ``bist_addr``
     - in
     - 9
     - south
     - 50% of period
     - Word address (bit 8 ignored by the lane banks)
   * - ``bist_wdata``
     - in
     - 32
     - south
     - 50% of period
     - Write data
   * - ``bist_we``, ``bist_re``
     - in
     - 1 each
     - south
     - 50% of period
     - Write and read strobes, never both in one cycle
   * - ``bist_rdata``
     - out
     - 32
     - south
     - 50% of period
     - Read data, from a flop

Transfers
=========

A beat transfers at a rising edge of ``clk`` at which valid and ready are both high. The engine sets no other rule for the source: ``in_valid`` may rise and fall at any time, and ``in_ready`` may fall at any time.

Once ``out_valid`` is high, the beat stays on the east port unchanged until it transfers. Only a reset takes it away. ``out_ready`` may be low for any number of cycles, single cycles included, and no beat is lost or repeated.

``out_ready`` must not depend on ``out_valid``. A low ``out_ready`` stops the whole engine one cycle later, its input included, so ``out_valid`` can rise only after ``out_ready`` has been high. A sink that waits for ``out_valid`` before it raises ``out_ready`` would never see a beat. A sink may lower ``out_ready`` whenever it cannot take data.

``in_ready`` is low in reset (see Reset below) and in BIST mode (see BIST below). With ``out_ready`` low at edge t, ``in_ready`` is low after edge t+1. ``in_ready`` also falls whenever the engine cannot take another beat. The front end takes at most one beat per cycle, and a tone in at most 281 cycles (272 into an empty engine), while the engine takes 512 cycles a tone at LANES = 8, so at full input rate ``in_ready`` is often low. ``out_valid`` is low in reset and in BIST mode.

Reset
=====

``rst_n`` is sampled on rising edges of ``clk``, and every output but ``bist_rdata`` changes only on a rising edge, a reset included. With ``rst_n`` first sampled low at edge k, both links transfer as usual at edges up to k+2, and ``in_ready``, ``out_valid``, ``out_first``, ``out_last``, ``out_data``, ``out_group`` and ``cfg_err`` are low after edge k+2 until the release. The engine is cleared after edge k+2, so beats that transferred up to that edge belong to groups that are lost. ``bist_rdata`` is cleared after edge k+2 on a path that is not timed, so it must not be sampled while a reset is under way. ``rst_n`` must be low at two edges in a row to reset the block for certain. Counting the first edge at which ``rst_n`` is sampled high as edge 1, the block leaves reset at edge 4. ``bist_en`` is first sampled at edge 5, so a BIST entry counts from there, and ``in_ready`` rises after edge 6 at the earliest. With the clock stopped ``rst_n`` has no effect in mission mode, so at power-up ``clk`` must run while ``rst_n`` is low, and the outputs are unknown until the third edge with ``rst_n`` low. A reset ends a BIST session: ``bist_en`` must be low while ``rst_n`` is low, and BIST is entered again after the release as after any exit. With ``test_mode`` = 1, ``rst_n`` clears every register at once and the release takes effect at the next edge. After test mode the block must be reset in mission mode before use.

Input beats
===========

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Beat
     - ``in_cfg``
     - ``in_data``
   * - Matrix beat
     - 0
     - [31:16] real part, [15:0] imaginary part of h(i,j), Q0.15. Beat n of a tone is h(n/16, n mod 16)
   * - Configuration word
     - 1
     - [31:30] register address, [29:17] ignored, [16] parity bit, [15:0] value

A group is 512 matrix beats, tone 2g (even) first and tone 2g+1 (odd) second. Its first matrix beat has ``in_first`` = 1 and carries the group number g on ``in_group``. Matrix beats of a group have ``in_first`` = 0 after the first. Configuration words may stand anywhere in the stream, and their ``in_first`` and ``in_group`` are ignored.

After the 512th matrix beat of a group, and after a reset, a group start is due. Matrix beats with ``in_first`` = 0 are then accepted and discarded until a matrix beat with ``in_first`` = 1 arrives. Configuration words are never discarded.

Output beats
============

The output link sends each complete group as 512 beats, in the input order of the groups. Beat b of group g carries::

    tone   = 2g + b/256
    i      = (b/16) mod 16
    j      = b mod 16
    out_data[31:16] = real part of P(i,j), Q1.14
    out_data[15:0]  = imaginary part of P(i,j), Q1.14

``out_first`` is high on beat 0 and ``out_last`` on beat 511, and ``out_group`` shows g on every beat. Groups that were abandoned or cut by a reset never appear, except for the cut group's beats already sent.

Configuration registers
=======================

A configuration word writes its register when it leaves the input skid, in stream order with the matrix beats.

.. list-table::
   :header-rows: 1
   :widths: 9 15 30 12 10 24

   * - Address
     - Register
     - Stored bits
     - Reset
     - Reset parity
     - Function
   * - 0
     - LINE_EN
     - value[15:0]
     - 0xFFFF
     - 0
     - Bit m = 0 disables line m: row m and column m of P are those of the identity
   * - 1
     - POWER_FLOOR
     - value[15:0]
     - 0x0040
     - 1
     - Floor on abs(h(i,i))^2 in units of 2^-16. Zero is taken as 1
   * - 2
     - CTRL
     - value[0] (HOLD)
     - 0
     - 0
     - 1: group starts keep the working set
   * - 3
     - none
     -
     -
     -
     - The word is dropped

The stored parity is ``in_data[16]`` XOR the XOR of the value bits that the register does not store (value[15:1] for CTRL). A register is correct when its stored bits and stored parity XOR to 0, that is, when the written ``in_data[16:0]`` had even parity.

At each group start all three registers are checked. With all correct and HOLD = 0, the group uses LINE_EN and POWER_FLOOR, and they become the working set. With all correct and HOLD = 1, the group uses the working set. With any register wrong, that group alone uses the reset values 0xFFFF and 0x0040 in every row whatever HOLD says, the working set is not changed, and ``cfg_err`` is high for one cycle. A wrong register stays wrong until it is rewritten. A reset restores every register and the working set to the reset values.

For a group's ``in_first`` beat transferred at edge n, ``cfg_err`` is high in the cycle after edge n+2 at the earliest. Each cycle in which ``out_ready`` holds the engine delays it by one. The front end also holds the beat while it is still scaling the previous group's last rows, for a number of cycles that is not bounded here. The number of cycles in which ``cfg_err`` is high equals the number of group starts that found a wrong register. A reset drops a pulse that has not yet appeared.

BIST
====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``bist_sel``
     - Macro
   * - 0 to LANES - 1
     - Lane bank l (256x32)
   * - 8
     - Row bank (512x32)
   * - 9
     - Shadow bank 0 (512x32)
   * - 10
     - Shadow bank 1 (512x32)
   * - any other
     - None. Writes have no effect and read data is not defined

With ``bist_en`` high, a cycle with ``bist_we`` = 1 writes ``bist_wdata`` to word ``bist_addr`` of the selected macro, and a cycle with ``bist_re`` = 1 reads that word. Data read with ``bist_re`` sampled at edge n appears on ``bist_rdata`` after edge n+6 and stays until the next read completes, through an exit and the next entry. A reset clears ``bist_rdata`` to 0. Accesses may follow each other in every cycle. ``bist_we`` and ``bist_re`` are ignored while ``bist_en`` is low.

``bist_en`` is registered inside the block before it acts, so both links follow it two edges late. With ``bist_en`` first sampled high at edge n, ``in_ready`` is low after edge n+1, and from edge n+1 on no new beat is put on the east port, so ``out_valid`` is low once the beat on the port, if any, has transferred. A beat offered at edge n or n+1 still transfers on the west link, so the source must have stopped before ``bist_en`` rises. After ``bist_en`` is first sampled low at edge m, ``in_ready`` and ``out_valid`` can rise again after edge m+1.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Configuration word before a group's ``in_first`` beat, at any distance, the beat just before included
     - The word counts for that group start
   * - Configuration word after a group's ``in_first`` beat, anywhere in the group
     - The register changes at once. The group keeps the set it took at its start, and the word counts first at the next group start
   * - Several configuration words between two group starts
     - Only the register contents at the group start matter, so their order is free, except that the last word to one register wins
   * - Configuration word while a group start is due
     - Written as usual
   * - Configuration word with ``in_first`` = 1
     - Written as usual. It starts no group, and its ``in_group`` is ignored
   * - ``in_first`` matrix beat while a group start is due
     - Normal group start
   * - ``in_first`` during the even tone (the current group has 1 to 255 matrix beats)
     - The current group is abandoned and never appears at the output. The beat is h(0,0) of the new group's even tone
   * - ``in_first`` at the start of the odd tone (the current group has 256 matrix beats)
     - The same. The complete even tone of the abandoned group is never paired and never released
   * - ``in_first`` during the odd tone (the current group has 257 to 511 matrix beats)
     - The same. The partial odd tone is discarded
   * - Two erroneous group starts close together
     - One ``cfg_err`` cycle each, possibly adjacent. Both groups use the reset values
   * - A wrong register at a group start while HOLD = 1
     - The group uses the reset values and ``cfg_err`` pulses, and the working set is not changed. A register repaired while HOLD is 1 enters the working set at the first correct start after HOLD is cleared
   * - A wrong register at the start of a group that is later abandoned
     - ``cfg_err`` pulses for that start, and the working set is not changed
   * - ``out_ready`` low while the beat on the port has ``out_first`` or ``out_last``
     - The beat is held with its flags and ``out_group`` until ``out_ready`` is high, and transfers once. The next group's ``out_first`` can follow an ``out_last`` in the next cycle
   * - Reset while beats flow on both links
     - Both links transfer as usual up to the edge after which ``in_ready`` and ``out_valid`` fall (see Reset), and no beat transfers while the logic behind a link is in reset. Every group inside the engine is lost, and a group being sent never gets its ``out_last``. After the release a group start is due, and the source may go on in mid-group. The first transfer can take place in the first cycle after ``in_ready`` rises, and the next output group begins with ``out_first`` and its own ``out_group``
   * - BIST against functional traffic
     - ``bist_en`` may be raised only while the engine is drained: every complete group sent in has left with its ``out_last``, and the input stopped at a group boundary, or the engine has been reset since. From two edges after ``bist_en`` rises until two edges after it falls neither link transfers. No access is allowed in the cycle before or after a change of ``bist_en``
   * - ``bist_we`` and ``bist_re`` in one cycle
     - Not allowed, because both address one word and the macro does not resolve a read and a write of one word. An assertion fires in simulation
   * - BIST read in the cycle after a write of the same word
     - The read returns the written word
   * - BIST access while ``rst_n`` is low or before its release
     - Ignored. Counting the first edge at which ``rst_n`` is sampled high as edge 1, ``bist_en`` is first sampled at edge 5 (see Reset)
   * - Functional read and write of one SRAM address in one cycle
     - Never happens. Each row and lane bank holds two tone slots, and the normalizer writes a slot only after the array has read all of it. Each shadow bank holds one group, and the combiner writes a bank only after the output link has sent all of it
