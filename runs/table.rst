Runs
====

One row a run that decided something. layout.png beside this table is the picture of release 2.2's hand-off (fl22_1, rebuilt by so_release22) that ``make spare-picture PICTURE_PNG=runs/layout.png`` draws: 640 pixels wide, signal wiring hidden, the flop of each of the 120 spare clusters marked, each side's span of pins named inside the frame with its length in um, reduced to 32 colors. Slack is in ns at the slow corner (setup) and the fast corner (hold), from the flow's own timing unless the row says sign-off. Area is cell area without fill, macros apart (1.222 mm2).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL / flow
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - trial synthesis
     - a36d1c7
     - synthesis (84,345 cells)
     - -1.63 (estimate)
     -
     -
     -
     -
     - 1.090
     - synthesis_trial.rst
   * - four rows as planned
     - a36d1c7
     - placement
     - +0.14
     - 0
     -
     - 17,053 edges short
     -
     -
     - floorplan_rows.rst
   * - two pairs flush east
     - a36d1c7
     - placement
     - +0.21
     - 0
     -
     - none short
     -
     -
     - floorplan_rows.rst
   * - so_route3 (sign-off)
     - 168b43a / 573b121
     - detailed route, GDS
     - -4.418
     - -267.5
     - +0.089
     - none
     - 0
     - 1.361
     - first_route.rst
   * - so_layout1 (sign-off)
     - b104390 / ab0f0fc
     - detailed route, GDS
     - -4.158
     - -71.4
     - +0.019
     - none
     - 0
     - 1.398
     - route_bist_registers.rst
   * - BIST OR and reset-ended chains (trial, not adopted)
     - branch from 8620471
     - detailed route
     - -2.789
     - -771.5
     - 0.000
     - none
     - 
     - 
     - bist_or_scan_ends.rst
   * - so_layout2 (sign-off)
     - reset branches, wrapper registers, band joins
     - detailed route, GDS
     - -1.024
     - -26.0
     - +0.078
     - none
     - 0
     - 1.443
     - route_reset_bist_hubs.rst
   * - BIST unit fenced into the opening (trial, not adopted)
     - as so_layout4
     - placement, stopped
     - -4.14 (placed)
     -
     -
     -
     -
     -
     - route_reset_bist_hubs.rst
   * - so_layout4 (sign-off)
     - 15d1d52 / f4d4e04
     - detailed route, GDS
     - -1.177
     - -32.4
     - +0.097
     - none
     - 0
     - 1.454
     - route_reset_bist_hubs.rst
   * - south band of 170 um (trial, not adopted)
     - 15d1d52
     - detailed route
     - -3.403
     - -112.8
     - 0.000
     - none
     -
     -
     - route_reset_bist_hubs.rst
   * - so_signoff1 (whole sign-off, make signoff)
     - 15d1d52 / b3cc452
     - GDS, whole sign-off
     - -1.177
     - -32.4
     - +0.097
     - none
     - clean
     - 1.454
     - signoff_full.rst
   * - so_eco1 (sign-off): ECO repair on sign-off's parasitics
     - 15d1d52 / 9be0961 (by hand)
     - ECO, detailed route
     - +0.249
     - 0
     - +0.092
     - none
     - 0
     -
     - eco_signoff_parasitics.rst
   * - so_eco4 (sign-off): gaps closed again in the ECO (trial, not adopted)
     - 15d1d52 (by hand)
     - ECO, detailed route
     - -3.364
     -
     -
     - none
     - 0
     -
     - eco_signoff_parasitics.rst
   * - so_detours1 (sign-off): repeaters on nets that go round
     - 15d1d52 / 9be0961 (by hand)
     - ECO, detailed route
     - +0.249
     - 0
     - +0.092
     - none
     - 0
     - 1.467
     - eco_signoff_parasitics.rst
   * - so_signoff3 (whole sign-off, make signoff): SIGNOFF PASS
     - 15d1d52 / 099b394
     - GDS, whole sign-off
     - +0.249
     - 0
     - +0.092
     - none
     - clean
     - 1.467
     - signoff_full.rst
   * - synthesis without unused registers
     - 814c0d1
     - synthesis (87,673 cells)
     - -1.63 (estimate)
     -
     -
     -
     -
     - 1.173
     - unused_registers.rst
   * - so_route_before (sign-off slack): route DEF of the old flow
     - 15d1d52 / b3cc452
     - detailed route
     - -1.177 (flow +0.23)
     - -32.4
     - +0.097
     - none
     - 0
     - 1.467
     - flow_signoff_agreement.rst
   * - route stage on sign-off's RC per corner, no routed repair
     - 15d1d52 / 0a500c9
     - hand-off (ECO 476 cells)
     - -2.820 (route stage)
     - -48.20
     - -0.047
     - none
     - 0
     -
     - flow_signoff_agreement.rst
   * - so_route_after (sign-off slack) on the DEF above
     - 15d1d52 / 0a500c9
     - detailed route
     - -2.647 (mission mode of 87b31a6: -2.689)
     - -36.92
     - +0.056
     - none
     - 0
     -
     - flow_signoff_agreement.rst
   * - new RTL, no repair stage (clean clone)
     - 814c0d1 / 87b31a6
     - hand-off (ECO 2,095 cells)
     - -2.555 (route stage)
     - -59.83
     - -0.011
     - none
     - 0
     -
     - flow_signoff_agreement.rst
   * - so_trialB (sign-off subset): repair stage before the ECO
     - 814c0d1 / 74e1775
     - hand-off (repair 500, ECO 62 cells)
     - +0.061
     - 0
     - +0.084
     - none
     - 0
     - 1.471
     - flow_signoff_agreement.rst (clock slew at typical 281 ps on one register)
   * - so_record6 (sign-off subset, --record): clock leaves and 0.15 ns in hand
     - 814c0d1 / cee7ea3
     - hand-off (repair 437, ECO 45 cells)
     - +0.161
     - 0
     - +0.079
     - none
     - 0
     - 1.466
     - signoff_release.rst
   * - CI dry run, commit cee7ea3
     - 814c0d1 / cee7ea3
     - hand-off, layout sign-off
     - +0.161
     - 0
     - +0.079
     - none
     - 0
     - 1.466
     - signoff_release.rst (9 passed, 0 failed, 38 min 39 s)
   * - so_signoff4 (make signoff --release, fresh clone): release 1.0
     - 814c0d1 / 15c5f79
     - GDS, views, whole sign-off
     - +0.161
     - 0
     - +0.079
     - none
     - clean
     - 1.466
     - signoff_release.rst
   * - so_drc_extra (signoff --only drc, main and extra rules)
     - 814c0d1 / 15c5f79
     - GDS of so_signoff4
     -
     -
     -
     -
     - clean (862 rules)
     - 1.466
     - signoff_release.rst
   * - CI dry run, commit b03e920
     - 814c0d1 / 15c5f79
     - hand-off, layout sign-off
     - +0.161
     - 0
     - +0.079
     - none
     - 0
     - 1.466
     - signoff_release.rst (9 passed, 0 failed, 38 min 35 s)
   * - so_power_1p0_busy (signoff --only power,ir, busy window)
     - 814c0d1 / 15c5f79
     - hand-off of so_signoff4
     -
     -
     -
     -
     -
     - 1.466
     - power_busy_window.rst (154.65 mW, IR 0.112% and 0.129%)
   * - so_try_eco (ECO trial: loads onto the existing net)
     - patch of release 1.1 / ECO on 15c5f79's hand-off
     - ECO layout, subset sign-off
     - +0.161 (sign-off)
     - 0
     - +0.079
     - none
     - 0
     - 1.466
     - eco1.rst (fanout 11 at most 8, failed)
   * - so_eco1_record (ECO trial: inverter in fill sites, --record)
     - patch of release 1.1 / 36dd318
     - ECO layout, subset sign-off
     - +0.161 (sign-off)
     - 0
     - +0.079
     - none
     - 0
     - 1.466
     - eco1.rst (changed endpoints +0.880)
   * - so_eco1_record2 (ECO, buffer in the removed cell's sites, --record)
     - patch of release 1.1 / b286058
     - ECO layout, subset sign-off
     - +0.161 (sign-off)
     - 0
     - +0.079
     - none
     - 0
     - 1.466
     - eco1.rst (1 added, 1 removed, 5 nets; changed endpoints +1.068)
   * - CI dry run, commit c8786b2 (beside so_release11)
     - patch of release 1.1 / c8786b2
     - hand-off, ECO, layout sign-off of both
     - +0.161
     - 0
     - +0.079
     - none
     - 0
     - 1.466
     - signoff_release11.rst (18 passed, 0 failed, 75 min)
   * - so_release11 (make eco1-signoff --release, fresh clone): release 1.1
     - patch of release 1.1 / c8786b2
     - GDS, ECO, views, whole sign-off
     - +0.161
     - 0
     - +0.079
     - none
     - clean
     - 1.466
     - signoff_release11.rst
   * - CI dry run, commit 5da317e (idle machine)
     - patch of release 1.1 / c8786b2
     - hand-off, ECO, layout sign-off of both
     - +0.161
     - 0
     - +0.079
     - none
     - 0
     - 1.466
     - signoff_release11.rst (18 passed, 0 failed, 54 min)
   * - pb_release11 (power breakdown of release 1.1)
     - c8786b2 / 161004b
     - analysis of so_release11's layout
     -
     -
     -
     -
     -
     - 1.466
     - power_breakdown.rst (153.82 mW)
   * - fl2_1, so_p1 (first layout of release 2.0)
     - power RTL without hub reset / 2df4505's gate placement
     - GDS, sign-off bench, power, IR, slack
     - -0.128 (sign-off, reset port at a select's unused input)
     - -0.13
     - +0.092
     - none
     - 0
     - 1.47
     - release20_layout.rst (133.53 mW)
   * - fl2_2, so_t2
     - dc55b63 / 2df4505
     - GDS, sign-off slack
     - recovery -1.396 (sign-off)
     - -5.86
     - -0.126
     - none
     - 0
     - 1.47
     - release20_layout.rst
   * - fl2_3, so_t3
     - dc55b63 / 3a98f82
     - GDS, sign-off slack and power
     - +0.104 (sign-off)
     - 0
     - +0.064
     - none
     - 0
     - 1.48
     - release20_layout.rst (135.05 mW; 118 pins moved)
   * - so_m1 (coverage and mutants of the frozen RTL)
     - dc55b63
     - RTL
     -
     -
     -
     -
     -
     -
     - mutants.rst (27 of 30, 19 of 20)
   * - fl2_4, so_rec20 (record baseline)
     - dc55b63 / 1f57027
     - GDS, views, sign-off with --record
     - +0.177 (sign-off)
     - 0
     - +0.082
     - none
     - 0
     - 1.479
     - release20_layout.rst (133.58 mW)
   * - pb_release20 (power breakdown of release 2.0)
     - dc55b63 / e0d7677
     - analysis of fl2_4's layout
     -
     -
     -
     -
     -
     - 1.479
     - power_breakdown.rst (132.63 mW, idle 6.44%)
   * - so_release20 (make signoff --release, fresh clone)
     - dc55b63 / e0d7677
     - GDS, views, whole sign-off, own checks
     - +0.177 (sign-off)
     - 0
     - +0.082
     - none
     - clean
     - 1.479
     - signoff_release20.rst (30 passed, crossings failed)
   * - CI dry run, commit e0d7677 (beside so_release20)
     - dc55b63 / e0d7677
     - route, equivalence, layout sign-off
     - +0.177 (sign-off)
     - 0
     - +0.082
     - none
     - 0
     - 1.479
     - signoff_release20.rst (11 passed, 0 failed, 33 min 45 s)
   * - so_drc_extra20 (signoff --only drc, main and extra rules)
     - dc55b63 / e0d7677
     - GDS of fl2_4 (geometry of the release)
     -
     -
     -
     -
     - clean (862 rules)
     -
     - signoff_release20.rst
   * - so_release20b (make signoff --release, fresh clone): release 2.0
     - dc55b63 / 80e2d88
     - GDS, views, whole sign-off, own checks
     - +0.177 (sign-off)
     - 0
     - +0.082
     - none
     - clean
     - 1.479
     - signoff_release20.rst
   * - CI dry run, commit 6906f6b (idle machine)
     - dc55b63 / 80e2d88
     - route, equivalence, layout sign-off
     - +0.177 (sign-off)
     - 0
     - +0.082
     - none
     - 0
     - 1.479
     - signoff_release20.rst (11 passed, 0 failed, 28 min 41 s)
   * - fl21_1, so_trial21 (signoff --only size, structure, crossings, equiv, rtl, constrained)
     - c7c88fb / 9-cell clusters
     - route; 6 checks of the spares' entry
     -
     -
     -
     -
     -
     -
     - release21_layout.rst (6 of 6 passed)
   * - fl21_2, so_t21_2 (signoff --only clocks, slack, electrical, power)
     - c7c88fb / dc52544
     - route
     - met (sign-off)
     - 0
     - met
     -
     -
     -
     - release21_layout.rst (clocks failed: port register 0.788 ns from the mean)
   * - fl21_3, so_t21_3
     - c7c88fb / d21abb2
     - route
     - +0.206 (sign-off)
     - 0
     - +0.077
     -
     -
     -
     - release21_layout.rst (clocks failed: clock slew 249.65 ps at typical)
   * - fl21_4, so_t21_5
     - c7c88fb / dca5b0c
     - route
     - -0.094 (sign-off)
     - -0.153
     - +0.078
     -
     - 0
     -
     - release21_layout.rst (2 endpoints, net rerouted round a macro row)
   * - fl21_5, so_t21_6
     - c7c88fb / 9255c2f
     - route
     - +0.108 (sign-off)
     - 0
     - +0.078
     - none
     - 0
     - 1.496
     - release21_layout.rst (clocks, slack, electrical and power passed)
   * - so_drc_extra21 (signoff --only drc, main and extra rules)
     - c7c88fb / dca5b0c
     - GDS of fl21_4
     -
     -
     -
     -
     - clean (862 rules)
     -
     - signoff_release21.rst
   * - so_drc_extra21b (signoff --only drc, main and extra rules)
     - c7c88fb / 9255c2f
     - GDS of fl21_5 (geometry of the release)
     -
     -
     -
     -
     - clean (862 rules)
     -
     - signoff_release21.rst
   * - so_release21 (make signoff --release, fresh clone): release 2.1
     - c7c88fb / 40a3ba0
     - GDS, views, whole sign-off, own checks
     - +0.108 (sign-off)
     - 0
     - +0.078
     - none
     - clean
     - 1.496
     - signoff_release21.rst
   * - CI dry run, commit ff21e36 (idle machine)
     - c7c88fb / ff21e36
     - route, equivalence, layout sign-off
     - +0.108 (sign-off)
     - 0
     - +0.078
     - none
     - 0
     - 1.496
     - signoff_release21.rst (13 passed, 0 failed, 14 min 10 s)
   * - fl22_0
     - bef4f7f (reset repair, hold from ``sync_q``)
     - hand-off
     - not signed off
     -
     -
     -
     -
     -
     - release22_layout.rst (its hold replaced after review R60)
   * - fl22_1, so_t22_1
     - c8adc0a / 7e02b70
     - hand-off, timing sign-off
     - +0.207 (sign-off)
     - 0
     - +0.075
     - none
     - 0
     - 1.487
     - release22_layout.rst
   * - so_drc_extra22
     - fl22_1
     - DRC, 862 main and extra rules
     -
     -
     -
     -
     - 0
     -
     - signoff_release22.rst (2,431 s)
   * - so_release22a
     - fd1d92e
     - release sign-off
     - +0.207 (sign-off)
     - 0
     - +0.075
     - none
     - 0
     - 1.487
     - signoff_release22.rst (FAIL: record against release 2.0's baseline, late-hold stall check in four states)
   * - so_rec22
     - fd1d92e build
     - sign-off with --record
     - +0.207 (sign-off)
     - 0
     - +0.075
     - none
     - 0
     - 1.487
     - signoff_release22.rst (baseline renewed)
   * - so_release22
     - a572b4e / 1f42b92
     - release sign-off from an empty build
     - +0.207 (sign-off)
     - 0
     - +0.075
     - none
     - 0
     - 1.487
     - signoff_release22.rst (SIGNOFF PASS, 31 checks, every own check, 2,089 s)
   * - CI dry run, commit cd1dadb (idle machine)
     - a572b4e / cd1dadb
     - route, equivalence, layout sign-off
     - +0.207 (sign-off)
     - 0
     - +0.075
     - none
     - 0
     - 1.487
     - signoff_release22.rst (13 passed, 0 failed, 14 min 7 s)
   * - pr32_old, pr32_new, pr32_sync_only, pr32_no_stall_excuse, pr32_no_test_excuse, pr32_lanes4, pr32_probe_exit
     - 6d7fe78 / 24c2b0c, scratch copies
     - bench runs
     -
     -
     -
     -
     -
     -
     - release221.rst (old RTL fails the new run reset, 24c2b0c passes, each excuse and the late hold needed)
   * - so_release221
     - 24c2b0c
     - release sign-off from an empty build
     - +0.207 (sign-off)
     - 0
     - +0.075
     - none
     - 0
     - 1.487
     - release221.rst (SIGNOFF PASS, 31 checks, every own check, 2,108 s, release 2.2's DEF)
   * - CI dry run, commit a1db777 (idle machine)
     - 24c2b0c / a1db777
     - route, equivalence, layout sign-off
     - +0.207 (sign-off)
     - 0
     - +0.075
     - none
     - 0
     - 1.487
     - release221.rst (13 passed, 0 failed, 15 min 32 s)
