===================
Plan design review
===================

The architecture plan was reviewed before any design work, with nothing but the VDSL2 vectoring requirements and the plan at hand. Concrete cases were worked through it in three passes, on ordinary operation, on limits, errors and mode changes, and on the budgets. Every fault below was shown with its failing case, and the plan was changed as stated. Rows R1 to R10 come from that review. Rows R11 to R13 come from a second review of the plan, which led to the group number, the tone tags and the error rule. Row R14 records the change of the macro rows that the first placed runs called for. Rows R18 to R22 come from a reading of the first signed-off layout and its flow. Rows R23 to R30 come from the review of release 1.1's change (a wrong register keeps the working set), which worked concrete cases through the proposed RTL, ran them in the simulator and tried mutants of the changed logic before the patch was written. Rows R31 to R34 come from a reading of release 1.0's documents and records. Rows R35 to R40 come from the review of release 2.0's power plan (the specification, Power recovery), which worked stalls at the opening of a new gate, loads that end with ``run``, BIST entry and exit, resets in mid-traffic and in test mode, scan shift and the timing of the new gate enables through the plan alone, before the RTL was committed. Rows R41 to R43 come from the layouts and the first release run of release 2.0. Rows R44 to R54 come from a review of the spare-cell plan (the specification, Spare cells and metal-only changes) before the flow change was committed, which worked five concrete late fixes through it on the clusters of the trial layout fl21_1 and the slack of so_release20b at the slow corner, with each fix's new wires added as lumped load of 0.2 fF/um. Rows R55 and R56 come from the layouts of release 2.1. Rows R57 to R59 come from a reading of release 2.1's ports against the requirements and the interface. Rows R60 to R71 come from a review of the new reset plan (the specification, Reset), which worked resets in mid-traffic, with ``out_ready`` low, during BIST and at power-up, pulses of one and two edges, test mode and the port timing through the plan alone, before the layout of release 2.2.

The last column names the run that covers each row. Layout rows name the run that closed them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With the skids, ``in_ready``, ``ready_q`` and ``cfg_err`` behind gates enabled by ``run``, an ``out_ready`` sequence 1, 0, 1 loses the input beat in flight (its skid is not clocked) and sends one output beat twice (the pop is gated on the edge that transfers it).
     - The link side runs on the free clock or behind a gate that link activity opens. Each skid has one side on ``run`` and the other on the port handshake. The stall assertions cover the core only.
     - Bench run stalls (seeds 1 and 2), every beat exactly once and bit-exact
   * - R2
     - high
     - One working set served the reciprocal and the normalizer. With line 3 disabled in group g-1 only, row 15 of tone 2g-1 is scaled after group g's mask has been loaded, so P(15,3) is a(15,3) instead of 0. A parity error reverted that row too.
     - Configuration words are written in stream order at the skid output, and each group's set travels with its rows.
     - Bench runs config and parity, with row 15 of every odd tone sensitive to the next group's set
   * - R3
     - medium
     - The accumulator starts its next element one cycle after the last term, but the combiner reads lane 7 about 8 cycles later, by which time the captured a(i,j) of rows 0 to 6 has been overwritten.
     - A result register per lane (both sums and a(i,j)), loaded on the last term. The result registers then shift lane by lane into the combiner, so the accumulator is free at once.
     - Bench run workload, bit-exact on every lane
   * - R4
     - medium
     - A precoder whose ``out_ready`` waits for ``out_valid`` keeps ``run`` low from reset on, so nothing enters and nothing leaves.
     - ``out_ready`` must not depend on ``out_valid``, stated in doc/interface.rst and doc/integration.rst.
     - Every bench run, whose sink drives ``out_ready`` independently of ``out_valid``
   * - R5
     - medium
     - POWER_FLOOR written as 0 with good parity and h(i,i) = 0 give a reciprocal input of 0. Leading-one normalization finds no one, and Newton-Raphson diverges.
     - A floor written as zero is taken as one LSB, and the model defines the result.
     - Bench run zerodiag
   * - R6
     - high
     - The engine is reset alone after beat 100 of tone 37. The source goes on with beat 101, which the cleared counters take as h(0,0), so every later tone is misaligned and the store gets a partial group it cannot recognize.
     - ``in_first`` marks each group start, matrix beats are discarded while a group start is due, and ``out_first`` marks beat 0 of every output group.
     - Bench runs reset and midfirst
   * - R7
     - medium
     - BIST needs the engine idle, when every unit gate is closed, so BIST writes are never clocked. With ``bist_we`` and ``bist_re`` together on one address the macro's read is undefined.
     - The selected macro's gate and pin registers follow ``bist_en`` and the select, not ``run``. ``BIST_CLK`` takes the same clock as ``CLK``. Write and read are never in one cycle (assertion), and the read latency is fixed and stated in the specification.
     - Bench run bist
   * - R8
     - high
     - The 512x32 macros were timed with the 256x32 read delay (5.32 ns). Theirs is 6.62 ns, and with 5% OCV, 230 ps uncertainty and 0.3 ns setup the row bank broadcast and both output streams keep about 0.07 ns before skew and wire.
     - Planned skew: every macro clocked about 0.7 ns ahead of its registers, read registers at the macro pins with no logic between. This also eases the large input hold at the slow corner.
     - Routed timing at the slow corner in the whole sign-off of the frozen RTL (so_signoff3, runs/signoff_full.rst): setup met with +0.249 ns, so no path from a bank's read data fails, and every macro takes its clock 0.76 to 0.81 ns ahead of the mean register arrival (clock report of the hand-off on the parasitics of so_signoff3, clk_handoff)
   * - R9
     - medium
     - Bands sized to 65% of the synthesized area end near 81% after the scan swap, the clock tree and repair, which is too dense to route.
     - The bands take the whole core that the macros leave, about 52% at the start and near 65% at the end.
     - Placement and global route of both floorplans (runs/floorplan_rows.rst); the routed layout of the frozen RTL places 69.6% of the core with no global-route overflow (so_signoff3)
   * - R10
     - medium
     - Both links are also idle while the array finishes the last two tones with every lane busy, so an idle window chosen on the links alone measures near full power.
     - Idle is defined as drained, and the idle window opens after the last output beat plus the pipeline depth.
     - Idle power check on the routed netlist of the frozen RTL with its typical parasitics: 11.93% (so_signoff3, runs/signoff_full.rst)
   * - R11
     - high
     - Groups are lost to an engine-only reset, and the output carried no group number. A store that counts groups then writes every later group's coefficients to the wrong tones, for good.
     - ``in_group`` (11 bits) is sampled with ``in_first``, carried with both tones of the group, and shown on ``out_group`` with every output beat.
     - Bench run reset, checking ``out_group`` on every beat after each reset
   * - R12
     - high
     - A mid-group ``in_first`` can pair tones of different groups for good. Tone 20 is complete, tone 21 partial, and tone 0 follows with ``in_first``, so an engine that pairs completed tones releases tones 20 and 0 as one group.
     - Each tone carries its odd bit and group. A shadow bank is released only after an odd tone that follows its own even tone, and an abandoned partial tone is overwritten in its slot.
     - Bench run midfirst
   * - R13
     - medium
     - With HOLD set, one parity error replaced the held set for good. LINE_EN 0x00FF is held, a POWER_FLOOR word with bad parity arrives, and the register is repaired before group g+1, which must use 0x00FF again but did not.
     - A parity error substitutes the reset values for that group only, and leaves the working set unchanged.
     - Bench run parity
   * - R14
     - high
     - With the measured cell area the core is 2.2 mm wide, and three 0.7 mm banks fill a row from edge to edge. Rows 2 and 3 of the plan then leave no channel, so about 680 nets between the bands cross over the banks, where only Metal5 is free. Global route was 17,053 gcell edges short of tracks.
     - Three lane banks stay at the north edge. The other eight banks stand in two back-to-back pairs of two, flush with the east edge, leaving a 791 um opening on the west side for the front end and every crossing. The change was reviewed like the plan, which gave R15 to R17.
     - Placement and global route of both floorplans, runs/floorplan_rows.rst
   * - R15
     - low
     - Both shadow banks face the last band, while the combiner that writes them sits in band 2, so about 150 write pins take a 2.0 to 2.4 mm route through the opening instead of 0.4 mm (estimate 4.7 ns against a 5.9 ns budget at the macro inputs).
     - A write register beside the shadow banks, with the release delayed to match, added when sign-off of the second routed layout showed the writes 0.94 ns short (runs/route_reset_bist_hubs.rst).
     - Routed timing at the slow corner: no shadow write path fails in so_signoff3 (setup met)
   * - R16
     - low
     - Row 1 leaves a strip about 80 um wide beside it, whose Metal1 rails reach the grid only through TopMetal1 straps. A strap pitch that misses the strip leaves its cells unpowered.
     - None yet. A placement blockage over the strip, or a strap offset that puts both supplies inside it, if the grid check finds a cell unconnected.
     - Grid check of the whole sign-off, which finds every supply pin on a supply net in one piece (so_signoff3)
   * - R17
     - low
     - The macro clock lead was measured against the mean register arrival of the whole die, while the read budget holds against the register at each macro's pins. A pin register clocked 0.4 ns before the mean would fail the 512x32 read.
     - Read and macro input paths are judged by their own slack after the tree, not by the lead alone.
     - Timing after the clock tree: no path from a bank's read data fails setup in the whole sign-off of the frozen RTL (so_signoff3, setup met)
   * - R18
     - low
     - Bits 12 to 0 of each lane's result registers and of the combiner's pick and offset registers lie below the rounding point. The combiner adds 2^13 to a sum whose offset has no bits below bit 14 and shifts by 14, so they never reach an output, and synthesis kept 208 tie cells on the lanes' unused result outputs. Three more registers held 32 such bits.
     - The result chain and the combiner carry the sums from bit 13 up, with the rounding rewritten bit-exact, and the other bits are removed (runs/unused_registers.rst). The netlist has no register and no cell without a path to an output.
     - Equivalence of the new RTL to the netlist before the change, bench, coverage and mutants (so_func), and the whole sign-off so_signoff4
   * - R19
     - high
     - The route stage read +0.23 ns of setup where sign-off read -1.177 ns on the same DEF. The flow timed every corner at nominal RC with 2 ohm cuts and the kit's newer cell Liberty, while sign-off scales the slow corner's capacitance by 1.12 and the fast one's by 0.88, uses the LEF's 20 ohm cuts and the platform's Liberty.
     - Every stage estimates and extracts with sign-off's RC per corner and times with sign-off's Liberty. The route stage makes no repair of its own and reports in sign-off's mission mode.
     - Route stage against so_route_after on one DEF, within 0.05 ns at every corner (runs/flow_signoff_agreement.rst)
   * - R20
     - medium
     - The route stage kept the gaps between the macros closed and the ECO opened them. Closed in the ECO as well (trial so_eco4), every hop of a repair chain across the middle pair went round the rows, four wires of about 0.8 pF on one stall path, and setup missed by 3.364 ns.
     - One rule in every stage: the gaps and the die margin east of the pairs are open to routing and blocked for placement.
     - so_eco4's paths read again, and the routing and DRC of so_signoff4 (runs/flow_signoff_agreement.rst)
   * - R21
     - low
     - The detours step mended two nets between repair cells at the east edge on either side of the middle pair. They went 1,435 and 1,609 um round through the west opening because the die margin east of the pairs was closed to routing.
     - The margin is open (R20). The detours step stays for whatever the ECO still sends round a row.
     - Detours step of the new flow: no net over the slew limit, nothing added (runs/flow_signoff_agreement.rst)
   * - R22
     - low
     - The layout picture showed mostly signal wiring, so the rows, pin sides, grid and bands could not be told apart.
     - The picture hides signal and clock nets and the rails, shows the straps and marks each side's span of pins.
     - runs/layout.png from the hand-off of so_signoff4
   * - R23
     - high
     - The VDSL2 vectoring requirements (Function) say that a mismatch reverts the group to reset values. Release 1.1 keeps the working set instead. In parity group 0x102 (working set 0x00FF and 0x0040, HOLD = 1, POWER_FLOOR wrong) the requirements' rule enables all sixteen lines and release 1.1 only lines 0 to 7, so the coefficients differ from beat 0 on.
     - None in the design. The change is asked for after release, so release 1.0 keeps the requirements' rule and stays buildable, and the specification states both rules and the departure (Configuration, Decisions). The requirements' text is not changed here.
     - ``make check-eco1-on-1p0``: the changed config and parity runs fail on release 1.0's RTL and pass on the patched copy
   * - R24
     - low
     - Every erroneous start of the parity case had the working floor equal to the reset floor 0x0040, and no diagonal lay below either floor, so a group that took a wrong floor on an error (the register's, or the reset floor left in the floor cone) passed every run.
     - Row 0 of each even tone and row 15 of each odd tone in config and parity have a diagonal between the floors 0x0040 and 0x0100, and the config case keeps a working floor of 0x0800 through its errors.
     - Mutants of the patched ``vpc_cfg``: on an error ``start_floor = floor_q`` and ``start_floor = FLOOR_RESET`` fail config and parity (so_eco1_review_mutants)
   * - R25
     - low
     - The only CTRL error had HOLD read as 1, which keeps the working set under either rule. A set choice that left CTRL's parity out (``take_registers`` from LINE_EN's and POWER_FLOOR's parity and HOLD alone) passed every run. With the working set (0x00FF, 0x0040), LINE_EN 0xF0F0 and POWER_FLOOR 0x0100 correct and CTRL 0x0000 written with wrong parity, it gives the group (0xF0F0, 0x0100).
     - Parity group 0x10D is exactly that case.
     - The same mutant fails parity with group 0x10D and passed without it (so_eco1_review_mutants)
   * - R26
     - low
     - No case had an error or HOLD before the first correct start after a reset, so the working set's reset value never reached an output. A working set reset to 0x0000 and 0x0100 passed every run.
     - Parity group 0x0F0 starts with LINE_EN wrong before any correct start, with a row 0 diagonal below the reset floor.
     - That mutant fails parity (so_eco1_review_mutants)
   * - R27
     - low
     - No erroneous start was abandoned, and no two erroneous starts were adjacent, although the specification allows both.
     - Parity groups 0x108 to 0x10B: a group abandoned after a wrong word inside it, two erroneous starts abandoned after 200 beats and 1 beat, and a complete erroneous group whose ``in_first`` follows the one before. The bench counts every ``cfg_err`` pulse.
     - Bench run parity (9 pulses). The beats come from the case, but the cycle in which each leaves the skid follows the run's stalls, so adjacency holds for the present stream only
   * - R28
     - low
     - The plan's group start table, the interface's register rule and ``cfg_err`` text, the model, its self-test and the case generator's expected sets still gave the reset values on an error.
     - The specification and interface state release 1.1's rule with release 1.0's noted. The patch changes the model, its self-test and the generator, and carries the regenerated cases.
     - ``make check-eco1-model`` (the new self-test fails on release 1.0's model), and ``make eco1-source``, which fails when the patched cases differ from what the patched generator writes
   * - R29
     - low
     - Synthesis of the patched RTL differs from release 1.0's netlist in every unit (87,868 against 87,673 cells in the synthesis report), so taking its cones as they come would change cells far outside the changed registers.
     - The ECO compares the two netlists endpoint by endpoint and changes only what the 80 changed register inputs need: one existing net carries the new select, so four pins move onto a buffer of it in the sites of the one cell that goes (runs/eco1.rst).
     - The frozen check (placement, clock tree, pins) and the equivalence of the ECO's netlist with the patched RTL, in the sign-off of release 1.1
   * - R30
     - low
     - With release 1.1's rule the group set always equals the working set: both reset to the same values, and every start loads the group set with what the working set is or becomes. The 32 group set registers duplicate 32 working set registers, and a mutant that swaps them cannot be caught.
     - None in release 1.1, since removing them would change the released registers and scan chains, which the ECO keeps. Release 2.0 removes them (the specification, Power recovery, P4).
     - Release 2.0's stall hold check and bench runs
   * - R31
     - medium
     - Sign-off's power and static IR drop average the whole workload run, which ends with the 10.5 us drained window, so release 1.0's 104.71 mW reads 48% below the busy window's 154.65 mW.
     - Release 1.1's configuration takes power over the busy window that the testbench prints. Release 1.0's layout was judged over the same window for comparison (runs/power_busy_window.rst).
     - so_power_1p0_busy, and the power and IR drop of release 1.1's sign-off
   * - R32
     - low
     - The README gave ``make signoff`` as about two hours. so_signoff4 took 68 minutes.
     - The README gives the measured times with their runs.
     - so_signoff4 and the release run of 1.1
   * - R33
     - low
     - The README gave the mean register arrival as 2.088 ns at slow (so_record6), the release record 1.989 ns (so_signoff4), on the same DEF. 2.088 ns is the late arrival at the reference register in the slow Liberty model, which carries the 5% OCV derate (1.989 x 1.05), and 1.989 ns is sign-off's mean arrival.
     - The README and the integration notes name each figure for what it is.
     - so_signoff4's clocks check and the committed models
   * - R34
     - low
     - The side labels of runs/layout.png ran off the frame on the east edge ("lt link: 105"), and the rulers' numbers had no unit.
     - ``make layout-picture`` draws each side's span as a bar with its name and length in um inside the frame, from release 1.0's picture script with the rulers' text taken off.
     - runs/layout.png, drawn again from release 1.0's hand-off
   * - R35
     - high
     - The plan opened the lane's bank write gate with ``run & a_en``. Read as the bank's port A enable, which the write-enable register drives one cycle after the normalizer's request, the gate opens one cycle after the write address and data must load, so the macro writes the previous write's word again and every lane bank keeps stale data.
     - The plan names the lane's write request, the same condition that loads the write address and data, and keeps the write-enable register that drives ``a_en`` on the lane's gate.
     - Bench runs workload, stalls (seeds 1 to 3) and every case run, on the RTL that opens the gate with the request (so_b2)
   * - R36
     - medium
     - Every new core gate enable carries ``run`` and so ends the ``run`` tree from ``ready_q``, and the lane write gates also end the normalizer's write request across the die. The plan timed neither, and a gate one level above the leaves loses that much of the cycle.
     - ``make stall-timing`` times every gate enable of the layout from ``ready_q``, and sign-off times them all as clock-gating checks.
     - Slack of sign-off and the stall timing check of the release run
   * - R37
     - medium
     - On register pins and data alone the plan's changes leave 0.4 mW of the 139.0 mW target, and the tree's share of the saving was not worked out, while two layouts of one RTL have differed by 2 mW.
     - The savings are measured on the first routed layout of release 2.0 before the RTL is frozen: 133.53 mW by sign-off's power check on that layout.
     - so_p1 (run fl2_1's layout), then the power goal of the release run
   * - R38
     - low
     - The new BIST gates carry no ``run``, and their exit count can overlap the first traffic after BIST, so in a stall then they still clock the hubs, joins and wrapper BIST registers. The exemption named only ``vpc_bist``'s gate.
     - The BIST gates are exempt from the stall rule with their reason (no core state, enable low in functional operation once the count ends) in the specification's stall table and in the stall hold check, and ``bist_gates_closed`` and ``lane_bist_gate_closed`` check that they open only with the mode register, its count or the BIST reset.
     - ``make check-stall-hold`` and the bench runs (so_b2)
   * - R39
     - low
     - The hubs' registers had no reset and relied on clock edges in reset. A reset in test mode can come with no clock edge, after which the BIST gates stay closed, so the hubs keep scan data and the wrappers take one cycle of stale select and write at the next BIST entry.
     - The hubs' select, read and write bits take the BIST branch's reset. (``vpc_bist``'s read tracking already had one, which the plan did not say.)
     - Bench runs bist and reset (so_b2). Run reset has three resets in test mode with no clock edge (so_release221), but no BIST entry follows one, so the hubs' state at that entry is not simulated
   * - R40
     - low
     - The plan said that only the ``bist_en`` register and its count stay on the free clock (the link side does too), that the BIST protocol asks each read to complete before the next access (it does not), that a read before the exit reaches the joins by edge 6 (edge 4), that no register's contents change (``prod_col_q`` now holds the last captured word), and left the number of buffer gates and the release of the document unclear.
     - Each sentence corrected in the specification.
     - Not a test; the specification
   * - R41
     - medium
     - Bounding every path from ``rst_n`` by one period in the mission mode ended the bound at the test-mode selects' unused input, which the flow never bounded (sign-off -0.128 ns), and bounding those inputs in the flow cut the timing through the selects (a 1.4 ns recovery miss that the flow did not see).
     - The mission bound ends at the synchronizer's flops in the flow and at sign-off, and the shift mode bounds the port to every register (runs/release20_layout.rst).
     - Slack of so_t3, so_rec20 and so_release20b
   * - R42
     - high
     - The pin placer follows the netlist, so release 2.0's floorplan moved 118 signal pins away from release 1.1's abstract, which the chip keeps.
     - The floorplan places every signal pin from release 1.1's committed LEF and stops if ports and LEF disagree.
     - ``make check-abstract`` and the abstract check of so_release20b
   * - R43
     - low
     - Synthesis built the reciprocal branch's reset select with a consensus term that ``test_mode`` = 0 does not block structurally, so sign-off's crossings check found 19 crossings from ``rst_n`` into the reciprocal (so_release20).
     - Listed in the configuration as a crossing with its reason. The equivalence check proves every register's reset equal to the RTL's. A select kept as one cell behind a wrapper would remove the term, but is an RTL change after the freeze and was not made.
     - Crossings and equivalence of so_release20b. Release 2.1 makes every reset select one kept multiplexer cell (commit c7c88fb), and the crossings check passed 3 of 3 without the entry (so_trial21)
   * - R44
     - medium
     - A missing term in the POWER_FLOOR write enable of ``vpc_cfg``, worst at ``u_cfg.floor_q[9]`` (+1.169 ns today). The ``nor2_1`` of spare_r02_c02, 116 um away, takes the place of the inverter ``u_cfg._167_`` that drives the enable of all 17 registers, with wires to and from the cluster and one for the term. In series there and back it costs 0.74 ns, not 0.6 ns, because ``u_cfg._166_`` also slows from 0.12 to 0.34 ns on the new wire, and leaves +0.429 ns.
     - The plan quotes the delay of a gate inserted into an existing path at its cluster's distance, there and back, with the extra load on the driver before it (0.74 ns at 116 um here), and a fix is timed on its layout before it is routed.
     - Not covered; the slow setup of the fix's own sign-off
   * - R45
     - none
     - A missing term in the next state of ``u_out_link.wait_valid`` (+1.289 ns today). The ``nor2_1`` of spare_r07_c13, 59 um away, goes in front of ``D``, with wires there and back and one for the term. The slack becomes +1.025 ns (0.26 ns added).
     - None needed. Every flop of the output link has a cluster within 148 um, and this register keeps +1.025 ns.
     - Not covered; the slow setup of the fix's own sign-off
   * - R46
     - low
     - HOLD is to reset to 1. ``u_cfg.hold_q`` keeps its flop with one inverter before ``D`` and one after ``Q`` (spare_r02_c01, 92 um), and ``D`` goes from +2.975 to +2.535 ns, the paths from ``Q`` from +3.306 to +3.172 ns. ``hold_parity_q`` must then reset to 1 as well, or the first group start after reset finds CTRL wrong and pulses ``cfg_err``. That needs four inverting cells, and a cluster holds two inverters.
     - The plan says that a parity-protected register changes its parity bit's reset too, and that ``nand2_1`` and ``nor2_1`` with joined inputs serve as the third and fourth inverter, since the cluster has no tie-high. The scan chain keeps the flop's own ``Q``.
     - Not covered; the four-state reset check and the bench run parity on the fix
   * - R47
     - none
     - The polarity of ``u_out_link.stream_bank`` is inverted. The ``inv_1`` of spare_r07_c13, 38 um away, takes its two functional loads (``u_out_link._1770_`` and ``u_array._0564_``), and the scan load stays on ``Q``. Paths from the register keep +1.301 ns today and about +1.44 ns with the lumped wires.
     - None needed.
     - Not covered; the slow setup of the fix's own sign-off
   * - R48
     - medium
     - A register is added after ``u_out_link.release_q``, which runs on the free clock and holds on ``run``. The spare flop has no enable, so it needs a hold multiplexer (``a22oi_1`` and ``inv_1`` of spare_r07_c13, 27 um away, and ``run`` and its inverse). Clocked from ``clknet_leaf_49_clk`` (free clock, 3 sinks, 14 um) and reset from ``net13400`` (output link branch, 5 loads), it meets setup at ``D`` with +4.019 ns and recovery with +3.547 ns at slow, and hold at ``D`` with +0.141 ns at fast, while ``release_q``'s own hold falls from +0.284 to +0.238 ns. The plan's rule takes the nearest leaf with fewer than eight sinks, and the third nearest, 22 um away, is the output link's gated core clock, which can stay closed in the cycle after ``release_q`` falls, so the added register would keep its 1 and release the bank twice.
     - The plan says that a spare flop takes a leaf of the same clock as its RTL register (the free clock or its unit's gate, named by the leaf net), that a register held by ``run`` on the free clock needs the hold multiplexer, and that the stall assertions cover it in the fix's RTL patch.
     - The equivalence check in the fix's sign-off (next state and clock gate); not run
   * - R49
     - low
     - The plan states the fanout limit of 8 only for the clock leaf. A fix that adds a load to the POWER_FLOOR enable tree finds ``rebuffer8823/Y`` at 8 loads already, and the slow corner's fanout report of so_release20b shows clock leaves at exactly 8 with slack 0. The reset nets near the fixed registers had 5 to 7 loads.
     - The plan states the limit for every net that a fix joins, and a fix that needs a ninth load taps the net before its buffer or uses the cluster's ``buf_2``.
     - The fanout check of the fix's own sign-off
   * - R50
     - medium
     - The plan says only that the fix is judged by the frozen check with the base layers kept. Sign-off's frozen ``logic`` allows only sizes, buffers, inverter pairs, cloned gates and swapped pins, ``netlist`` every connection, and ``clock_tree`` its sinks, so each of them fails every fix of R44 to R48, and R48 adds a clock sink.
     - The plan names the [frozen] list of a metal-only fix: ``base_layers``, ``placement``, ``ports``, ``pins``, ``pin_order`` and ``outline``, and not ``logic``, ``netlist`` or ``clock_tree``.
     - Sign-off frozen check in the next fix
   * - R51
     - medium
     - The floorplan and scan targets check requires every spare input on a tie of its cluster and every spare output open, so it fails on the layout of any fix that uses a spare. It also exempts every ``spare_r*_c*_*`` flop from the scan rule by name, so a used spare flop is an unscanned register that nothing lists.
     - The fix's settings list the spare cells that it uses (``spare_used``). The check holds the others to the tie rule, and reports each used spare flop as a register outside the chains. It does not name the flop's RTL register, which the fix's record gives.
     - Floorplan and scan targets check (spare cells), run by hand with two cells listed on a DEF with one of them off its tie: passed, naming the used flop; it fails on a listed cell that is not in the layout
   * - R52
     - low
     - A fix draws wires of up to twice the cluster distance (about 300 um at 150 um) onto the small inputs of size-1 spare gates. A metal-only change cannot add an antenna diode, and the plan does not say how an antenna fault on such a wire is mended.
     - The plan says that the router mends antenna faults on a fix's nets by changing layers only, and the fix is rejected if any remain.
     - The antenna check of the fix's own sign-off
   * - R53
     - low
     - Two fixes near one cluster. R44 and R46 both fall on the configuration's clusters and fit (R44 on spare_r02_c02, R46 on spare_r02_c01). A third fix there goes to the next clusters, 146 to 206 um from ``u_cfg``, and R46 with a parity bit uses four of a cluster's eight cells.
     - None needed in the cell mix. The plan notes that the second-nearest cluster of a control register lies about 150 um away (R45's ``wait_valid``: 59 and 151 um), which the delay of R44 then has to cover.
     - Not covered
   * - R54
     - low
     - The plan still carries three unfilled markers (the area share, the farthest cell and the run), and says FIXED where the floorplan sets FIRM (written as FIXED in the DEF). On fl21_1, with the nine-cell mix on the same grid, the farthest standard cell is 176.5 um from a cluster's flop, and every flop of ``u_cfg``, ``u_out_link``, ``u_in_link`` and ``u_array`` lies within 150 um, so the clusters near the bands' edges reach their logic.
     - The figures are filled in from the first run of the eight-cell mix, with its run name, before the flow change is committed.
     - Floorplan and scan targets check (spare cells) on fl21_2's hand-off DEF: 0.99% of the cell area, farthest cell 176 um; the document check fails on any unfilled marker
   * - R55
     - high
     - On fl21_2 a net of the clock tree crossed the middle pair of macro rows, and the router took it 2.4 mm round the west opening: the BIST port register ``u_hub_north.addr_q[8]`` came 0.788 ns after the mean arrival at slow, over sign-off's 0.5 ns (so_t21_2). The tree stage moved registers fed across a macro row, but not cells of the tree.
     - A tree cell fed across a macro row moves to the nearest net of its clock and polarity on its own side with room and an estimated arrival within 0.05 ns; leaf nets take no moved cell, since a leaf's small driver is sized for its own cluster (on fl21_3 one did, and a register saw 249.65 ps of clock slew at typical).
     - Clocks check of so_release21: port registers within 0.278 ns of the mean, clock slew 65.6 ps
   * - R56
     - high
     - On fl21_4 the ECO stage resized a buffer on the path from ``u_array.issue1_q`` to lane 0's clock gate enable and routed its output net anew, 2,075 um round the middle pair instead of 430 um across it. Sign-off read -0.094 ns at slow (so_t21_5). The net's slew of 1.66 ns is within the limit, so the detours stage, which took only nets over the slew limit, left it alone.
     - The detours stage also gives a repeater to each net that goes round a macro row on a path that misses setup at slow, leaving out the paths from ``scan_en``, which the flow leaves free.
     - Slack check of so_t21_6 and so_release21: +0.108 ns at slow
   * - R57
     - high
     - LINE_EN 0x00FF and POWER_FLOOR 0x0400 taken by group 1 with HOLD = 0, then POWER_FLOOR rewritten with odd parity and group 2 sent. ``cfg_err`` pulses, but group 2 is computed with the working set (0x00FF, 0x0400), where the VDSL2 vectoring requirements (Function) revert that group to the reset values. With a small row 0 diagonal and entries in columns 8 to 15, beat 0 of group 2 reads 0x4008FFE0 instead of 0x462DFE55. The same holds under HOLD = 1.
     - A group start that finds a wrong register gives that group the reset values, through a flag register set or cleared at every group start, and the working set loads only at a correct start with HOLD = 0. The reference model, its self-test and the cases follow.
     - Bench run parity (groups 001 to 016), which failed on release 2.1's RTL at group 002 beat 0
   * - R58
     - medium
     - A BIST read at edge n, ``bist_en`` sampled low from edge n+2, and a write strobe with ``bist_en`` low at edge n+6, the last edge at which the BIST clock runs. The strobe stays in the port registers, and the next BIST entry writes 0xBEEF0004 to shadow bank 0 word 5. A read strobe there changes ``bist_rdata`` after the next entry with no read.
     - The strobes are taken into the port registers only with ``bist_en`` high, and the interface says that they are ignored while it is low.
     - Bench run bist (write and read strobes at three distances), which failed at all six on release 2.1's RTL
   * - R59
     - high
     - ``rst_n`` falls so that the clear reaches the east port registers in the last few hundred picoseconds before an edge. The store samples ``out_valid``, ``out_last``, ``out_data`` and ``out_group`` while they change, so it can take a complete group with a wrong word or group number, and a source whose transfer decision sits in more than one flop sees ``in_ready`` fall within the cycle. No timing check covers the assertion.
     - ``rst_n`` reaches only the data input of the reset synchronizer in mission mode. A link hold forces the link port registers to their reset values one edge before the core's reset asserts, so every link output changes on a clock edge through timed paths.
     - Bench run reset, whose check of link outputs changing between edges failed on release 2.1's RTL (5.661 ns after the edge); crossings and slack checks of so_release22
   * - R60
     - high
     - A reset pulse that spans one edge. With the hold taken from ``sync_q`` alone, the hold ends one edge after it starts, while the core's reset still travels through the clear pins of the release registers and the branch trees, which no check times. A link port register can then load a live value and be cleared between edges.
     - The hold is ``sync_q`` AND ``core_q`` AND ``link_q`` and lasts until the release registers rise. The link port registers have no reset of their own in mission mode.
     - Assertion at the top that the hold is on while a link unit is in reset, which fails every bench run with the hold from ``sync_q`` alone; bench run reset with pulses of one and two edges
   * - R61
     - high
     - Power-up with the clock stopped and every flop unknown. The hold acts only after the second edge with ``rst_n`` low, so the link outputs are unknown at the first three edges, and the plan did not say so.
     - The specification and the interface state that the clock must run while ``rst_n`` is low and that the outputs are unknown until the third edge with ``rst_n`` low.
     - Four-state reset check, which starts the clock on the unknown state with ``rst_n`` low and judges the link outputs from the third edge on (it fails when they are judged from the second)
   * - R62
     - high
     - A reset with ``out_ready`` low and ``out_valid`` high. The plan let link port registers sit behind a gate that link activity opens, and such a gate would not load the hold.
     - None needed in the design: every link port register is on the free clock. The plan now says so.
     - Bench run reset
   * - R63
     - high
     - A BIST read before a reset. ``bist_rdata`` is cleared by the BIST branch's reset between edges, and ``scan_out`` in mission mode is the last flop of a chain.
     - None in the design: ``bist_rdata`` is a test port, and a reset ends a BIST session. The interface says that a reset clears ``bist_rdata`` and that ``bist_en`` must be low while ``rst_n`` is low. ``scan_out`` carries nothing in mission mode.
     - Not covered
   * - R64
     - medium
     - A reset during BIST with ``bist_en`` held high. The mode register clears and takes ``bist_en`` again at edge 5, so the macros leave and enter BIST with no idle cycle.
     - The interface asks for ``bist_en`` low while ``rst_n`` is low and a new entry after the release.
     - Not covered
   * - R65
     - medium
     - A reset during a stall. Every core register is cleared while ``ready_q`` is low, against the stall assertions.
     - None needed: each stall assertion is disabled while its unit's reset is on.
     - Not covered by a bench case of a reset in a stall
   * - R66
     - medium
     - An erroneous group start in the last edges before a reset. The plan gave the pulse only as a few cycles after the start, so nobody can tell whether the start was reported.
     - The interface gives ``cfg_err``'s timing from the ``in_first`` transfer and says that a reset drops a pulse that has not yet appeared.
     - Not covered by a bench case of an error next to a reset
   * - R67
     - medium
     - A reset in mid-output with ``out_ready`` low. ``out_valid`` falls without a transfer, and the group never gets ``out_last``.
     - None needed in the design. The interface and the integration notes say that a cut group ends without ``out_last`` and that the store drops it.
     - Bench run reset (a group cut on the output side, counted as partial)
   * - R68
     - medium
     - A source that has written LINE_EN 0x00FF goes on after an engine-only reset, which looks like a stall, and every later group uses 0xFFFF and 0x0040 without a ``cfg_err``.
     - The specification and the integration notes say that the controller that drives ``rst_n`` must restart the source's configuration. The reset values keep their correct parity, so that a reset stays a defined state.
     - Not covered
   * - R69
     - medium
     - The plan gave no timing for ``rst_n``, and a low ``rst_n`` during shift clears every chain.
     - The Reset section gives the bound to ``meta_q`` without clock latency and no hold check. Shift holds ``rst_n`` high, as the scan shift check does.
     - Constrained and exceptions checks of so_release22; scan shift check
   * - R70
     - medium
     - Leaving test mode with ``rst_n`` high. The synchronizer and the release registers hold pattern bits, so units can run from scan data while others stay in reset.
     - The specification and the interface ask for a reset in mission mode after test mode.
     - Not covered
   * - R71
     - low
     - The plan said that no reset net crosses the die in the cycle of a release, but ``core_q`` reaches the release registers across the die in that cycle.
     - The Reset section names each path and how it is timed.
     - Slack check of so_release22 (recovery and removal)

The review of release 1.1's change also worked these cases through it and found them right: an error with HOLD = 1, an error at the first group start after a reset, an error on an abandoned group, an error followed by a repair under HOLD, two erroneous starts on adjacent edges, a configuration word in the cycle before the ``in_first`` beat and in the cycle after it, a word that carries ``in_first``, an error on CTRL itself with HOLD read as 0 and as 1, stalls around the group start, the first beat's combinational set path, and the ``cfg_err`` count. Where no group start meets a wrong register, release 1.1's ``vpc_cfg`` was proved equal to release 1.0's in all outputs and state, by induction on that unit alone. The first beat's set path keeps its start points, since the HOLD branch already selected the working set, and the select now comes from the parity checks through one gate level fewer.

The review of release 2.0's power plan also worked these cases through it and found them right: a stall in the cycle in which a row buffer word, a capture or a result would load, the last result shift and an a(i,j) capture meeting a stall, the lane write gate (with R35's reading) in a stall, a gate under a closed unit gate, BIST entry, BIST exit with a read in flight, BIST entered again while the exit count runs, a reset in mid-traffic with ``test_mode`` low (every register behind a new gate without a reset is loaded again before it is read), scan shift with every gate open, the BIST gate enable's path from the south band, the removal of the group-set registers, the breakdown's arithmetic against the idle table, and an idle ratio near 7% for release 2.0.

The review of the new reset plan also worked these cases through it and found them right: a reset that ends while the source presents an ``in_first`` beat or a configuration word (taken at edge 7 at the earliest), the first access after ``in_ready`` rises, resets back to back, and a reset in mid-input traffic.
