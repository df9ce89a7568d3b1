# malatya-vpc

malatya-vpc is the precoder coefficient engine of a 16-line VDSL2 vectoring processor. For each of the 4,096 tones it takes the 16x16 complex channel matrix H from the estimation memory, forms the diagonal-dominant first-order inverse P = I + A + A^2 with A = -D^-1 (H - D), and hands P to the precoder's coefficient store in complete two-tone groups. Eight multiply-accumulate lanes square A while a reciprocal unit and a normalizer prepare the next rows, and two shadow banks release each group whole. It is one flat block, `malatya_vpc`, in IHP SG13G2 at 132.48 MHz, with eleven two-port SRAM macros and 87,673 synthesized standard cells.

![Hand-off layout of release 1.0, which release 1.1 changes in one cell: macro rows, logic bands, TopMetal1 straps, pin sides](runs/layout.png)

**Status: release 1.1, signed off as an ECO on release 1.0.** From release 1.1, a group start that finds a wrong configuration register keeps the working set whatever HOLD says, where release 1.0 gave that group the reset values (LINE_EN 0xFFFF, POWER_FLOOR 0x0040). On a line card with lines out of service, the reset mask would enable lines whose estimates are stale, so one corrupted register write coupled them into every active line until the register was rewritten. `cfg_err`, the ports, pins, outline, clock tree, timing budgets and everything else stay as they were. The VDSL2 vectoring requirements still give release 1.0's rule; release 1.1 departs from it by design (doc/design_review.rst, R23).

The change is a patch in eco/ that make applies to a copy of the sources, and an ECO on release 1.0's routed hand-off: it moves four pins onto a new buffer in the sites of the one cell that it removes and routes five nets anew, with every other cell and wire and the clock tree in place (runs/eco1.rst). `make eco1-signoff SIGNOFF_ARGS=--release` in a fresh clone with an empty build folder rebuilds release 1.0's database, applies the ECO, builds the views and runs the sign-off of signoff/malatya_vpc_eco1.toml and the own checks: `SIGNOFF PASS malatya_vpc_eco1: 32 passed` with the release bars and nothing pending, and every own check passed (run so_release11, runs/signoff_release11.rst).

Release 1.0 stands as it was released: `make signoff SIGNOFF_ARGS=--release` in a fresh clone of commit 15c5f79 with an empty build folder ended `SIGNOFF PASS` (run so_signoff4, runs/signoff_release.rst), and its RTL, model, cases, testbench, constraints and flow scripts are unchanged since (release 1.1 only added files and make targets), so this commit rebuilds the same hand-off DEF (SHA-256 cd652ff4..., again in so_release11 and the CI dry run). The RTL was frozen at commit 15d1d52, and the registers with no function were removed after the freeze (commits cb1edd3 and 814c0d1). The outline is frozen: core 2241.12 x 1723.68 um, die 2261.28 x 1746.36 um (3,949,009 um2).

| Release | Rebuild | Sign-off configuration | Hand-off |
|---|---|---|---|
| 1.0 | `make signoff SIGNOFF_ARGS=--release` (about 68 minutes, so_signoff4) | signoff/malatya_vpc.toml | build/flow/final, views in build/flow/views |
| 1.1 | `make eco1-signoff SIGNOFF_ARGS=--release` (87 minutes in so_release11, beside a CI run) | signoff/malatya_vpc_eco1.toml | build/eco1/final, views in build/eco1/views |

## Targets and results

Figures come from so_release11, the release run of 1.1, unless the row says otherwise. Where release 1.0 (so_signoff4) differs, the row gives both. so_eco1_record2 wrote release 1.1's rows of runs/signoff.csv on the same ECO layout (DEF SHA-256 c4f5b3bf..., the same in so_release11 and in the CI dry run), and release 1.0's database under it was rebuilt to its released DEF cd652ff4....

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at slow_1p08V_125C, func | 7.548 ns, no negative slack | +0.161 ns | so_release11 |
| Setup at typ_1p20V_25C and fast_1p32V_m40C, func | no negative slack | +1.795 ns and +2.179 ns | so_release11 |
| Recovery and removal, func | no negative slack | met at every corner (recovery +0.942 ns, removal +0.186 ns worst) | so_release11 |
| Hold at fast_1p32V_m40C | no negative slack | +0.079 ns | so_release11 |
| Scan shift at 25 MHz | no negative slack | +15.791 ns setup at slow, +0.079 ns hold at fast | so_release11 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | none broken, both modes, every corner | so_release11 |
| Throughput | at most 512 cycles a tone (LANES = 8) | 512 | bench run workload, so_release11 |
| Configuration error | release 1.1: a group start that finds a wrong register keeps the working set and pulses `cfg_err` once | config and parity runs pass on the patched copy and fail on release 1.0's RTL; four mutants of the changed logic fail them | so_release11, `make check-eco1-on-1p0` in the CI dry run, design review R24 to R26 |
| ECO size | no start cell moved; at most 300 cells added and 300 removed (fill included), 100 resized, 1,500 nets routed anew | 0 moved, 1 added, 1 removed, no fill changed, 0 resized, 5 nets | frozen check and goals of so_release11, the ECO stage's own count |
| Frozen | ports, pins, pin order, outline, clock tree, placement, TopMetal1 and its vias as in release 1.0 | unchanged but the one removed cell | frozen check of so_release11 |
| Changed endpoints | no negative slack | +1.068 ns setup at slow (+1.694 ns in release 1.0), +0.204 ns hold at fast | `make eco1-paths` (runs/eco1.rst) |
| Stall, function | every register, SRAM enable and clock-gate enable holds on the edge after the `out_ready` port register falls; no beat lost or repeated | every core register and enable checked on every edge of every stall run, every beat once and bit-exact; the checks name every register of the patched RTL and of its netlist, and fail on a copy whose hold comes one cycle late | bench runs stalls (seeds 1 to 3), own checks eco1_stall_hold and eco1_stall_late of so_release11 |
| Stall, timing at slow | one cycle from the port register to every flop, SRAM and clock gate | +0.501 ns to flops, +0.592 ns to bank enables, +0.475 ns to clock-gate enables (whose clock comes 1.044 ns ahead); 646 loads, 185 repeaters, at most 14 deep | own check eco1_stall_timing of so_release11, with sign-off's slow parasitics of the ECO layout |
| Idle power | idle at most 15% of sustained | 12.42% (14.718 of 118.511 mW): clock tree 6.329, registers on the free clock 8.370, behind the gates 0.000, leakage 0.019 mW; SRAM standby 0.002 mW apart | idle power check of so_release11 over 10.5 us of idle with both links idle |
| Power | (recorded) | 154.65 mW at the typical corner over the workload's busy window (18,119 to 43,050 ns); release 1.0's layout gives the same over that window, and 104.71 mW over the whole run with its idle window | so_release11; so_power_1p0_busy and so_signoff4 (runs/power_busy_window.rst) |
| Static IR drop | at most 3% per rail | 0.112% on VDD (1.34 mV), 0.129% on VSS (1.55 mV) at 154.65 mW; release 1.0 over the whole run 0.104% and 0.095% at 104.71 mW | so_release11; so_signoff4 |
| Outline | rectangle about 1.3:1, 62% at the start, die area at most 3,950,000 um2 | core 2241.12 x 1723.68 um (1.300:1), 62.0%; die 2261.28 x 1746.36 um, 3,949,009 um2 | floorplan and scan targets check, goals of so_release11 |
| Pins | input west, output east, clock, reset, scan and BIST south | 195 pins on their edges | same check |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, nothing on TopMetal2 | same check, sign-off routing |
| DRC and LVS | clean | clean: DRC with the kit's 590 main rules; LVS 228,417 instances, 108,456 nets, 197 ports. The 862 main and extra rules ran on release 1.0's GDS only | so_release11, so_drc_extra |
| Equivalence | final netlist equal to the RTL, scan held off | proved against the patched RTL's netlist (8,892 of 8,892 registers), and the rtl check against the patched RTL (1,173 of 30,134 points on random runs) | equiv and rtl of so_release11, `make check-eco1-equiv` in the CI dry run |
| Size | about 90,000 cells, at most 180,000 | 87,662 synthesized (87,857 for the patched copy, which the ECO does not lay out), 107,647 placed without fill | synthesis, so_release11 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 (90%), 18 of 20 in control (90%); the five survivors of release 1.0, analysed in runs/mutants.rst | so_release11 |
| Coverage | 90% of lines and branches | 98.5% of lines (1,060 of 1,076), 98.4% of branches (600 of 610) | so_release11 |
| Four-state reset check | no control output unknown after reset | passes | reset check on the ECO's netlist, so_release11 |
| Scan shift | a pattern through each of eight chains | passes, chains of 1,110 and 1,111 flops | scan shift check on the ECO's layout, so_release11 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and read back; LEF and both Liberty models byte for byte equal to release 1.0's, and the committed ones equal to the new ones | `make eco1-views` and rebuilt, so_release11 |
| Clock | mean register arrival, port registers near it | mean 1.989 ns at slow and 0.885 ns at fast, port registers within 0.099 ns; the Liberty models' late arrival at their reference register is 2.088 ns at slow and 0.929 ns at fast, that mean with the 5% OCV derate | clocks check of so_release11, the committed models |

## Hand-off views

`make views` writes the views of release 1.0's hand-off layout into `build/flow/views`, and `make eco1-views` those of release 1.1 into `build/eco1/views`, and each reads every view back: the GDS, the LEF abstract, Liberty models at slow_1p08V_125C and fast_1p32V_m40C, the final netlist with and without supply pins, SPEF of both corners, and standalone SDC of the `func` and `shift` modes. The LEF and the Liberty models are committed in views/, release 1.1's models as `malatya_vpc_1.1_*.lib`, and every sign-off compares them with a fresh build. Release 1.1's LEF and models are byte for byte equal to release 1.0's, so only its GDS, netlists and SPEF change for the chip. doc/integration.rst tells chip integration how to use them.

## Closed and open

Closed since the first signed-off layout:

- The outline is a goal of the limits and a setting of the flow, and the floorplan no longer sizes it from the netlist.
- Registers with no function were removed (review finding R18, runs/unused_registers.rst). Synthesis had already dropped them, so the netlist lost 595 cells, among them 208 tie cells, and no flop.
- Every stage of the flow estimates and extracts with sign-off's RC per corner and its cut resistances, and times with sign-off's Liberty. On one routed DEF the route stage and sign-off now agree within 0.05 ns at every corner, against 1.4 ns before (R19, runs/flow_signoff_agreement.rst). A repair stage on the route stage's own extraction does the repair on real wires, and the ECO on sign-off's parasitics then changed 45 cells, against 1,955 in the first closure.
- The gaps between the macros and the die margin east of the pairs stay open to routing in every stage (R20), and the nets that went round the rows for want of the east margin no longer do, so the detours step found nothing (R21). The clock tree stage moves registers that the tree builder clustered across a macro row (runs/flow_signoff_agreement.rst).
- The layout picture shows the rows, bands, straps and pin sides (R22), and each side's label now stays inside the frame with its span in um (R34, `make layout-picture`).
- Release 1.1 (R23 to R30, runs/eco1.rst): the review of the change found test gaps that mutants of the changed logic passed (the floor half of the rule, CTRL wrong while HOLD reads 0, the working set's reset value), and each now fails the config or parity run.
- Release 1.1's sign-off takes power and the IR drop over the workload's busy window (R31, runs/power_busy_window.rst). The README gives the sign-off run times as measured (R32), and names the mean register arrival (1.989 ns at slow) apart from the models' late arrival at their reference register (2.088 ns, the mean with the 5% OCV derate) (R33).

Open, and not checked:

- The VDSL2 vectoring requirements (Function) still say that a mismatch reverts the group to reset values. Release 1.1 departs from that text by design (R23); release 1.0 follows it.
- Metal density (the block carries no fill, and sign-off's DRC leaves density out), the inside of the SRAM macros in DRC and LVS, gate-level simulation with delays, scan capture as a timed mode. The equivalence proof holds scan_en at 0, and sign-off's rtl check rests 1,173 of its 30,134 compare points on random cycles. The kit's extra DRC rules ran on release 1.0's GDS only.
- In release 1.1 the 32 group set registers always equal the 32 working set registers (R30). They stay, since removing them would change the released registers and scan chains.
- Sign-off's frozen check counts no fill, so the ECO's bounds on cells added and removed, fill included, rest on the ECO stage's own count. The ECO plan finds the change with random patterns, and only the equivalence check proves it; the plan's whole-cone path, for an endpoint that no rectification point covers, was never laid out.
- The antenna figures of the LEF beyond gate and diode areas are the layout tool's own and were not compared with the layout.
- Release 1.0's sign-off figure for power (104.71 mW) averages the whole workload run with its idle window, and its configuration stays as released; runs/power_busy_window.rst gives its busy-window figures.
- The hold margin at the fast corner is +0.079 ns, and the repair and ECO stages keep 0.15 ns of setup in hand because the nets that they route anew are timed on straight estimates.

Records of every run that decided something are in runs/, with runs/table.rst as the index.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing (the test command; `.ci/run` calls it): function checks with coverage and mutants, model self-test, the stall checks, release 1.1's patched bench, model, changed runs on release 1.0 and stall checks, the flow at full size through detailed routing and GDS, equivalence of its final netlist with the RTL, the floorplan and scan targets, early sign-off on the placed DEF, sign-off of placement, macros, grid, routing, clocks, slack and electrical against signoff/pending, then release 1.1's ECO on that layout, its equivalence with the patched RTL and its frozen, routing, slack and electrical checks |
| `make synth`, `make floorplan`, `make place` | Synthesis, floorplan on the frozen outline with power grid and scan flops, placement with scan chains |
| `make cts`, `make grt`, `make route` | Clock tree, global route, detailed route, the repair stage on the route stage's extraction, the ECO stages on sign-off's parasitics, and the hand-off DEF, netlist, GDS and picture |
| `make views` | The hand-off views, each read back |
| `make check-floorplan` | Floorplan and scan targets on the placed design |
| `make netlist-checks` | Four-state reset check, scan shift through every chain, idle power ratio |
| `make check-stall-hold`, `make check-stall-late`, `make stall-timing` | The stall assertions against every register, the same assertions on a copy whose hold comes one cycle late, and the timing of the run enable from the `out_ready` port register |
| `make check-equiv` | Equivalence of the final netlist with the RTL, scan shift held off |
| `make signoff` | Release 1.0: rebuilds the block to GDS, builds the views, runs the whole sign-off, then the floorplan and scan targets, the four-state reset check, the scan shift and the idle power ratio on the routed layout; not part of CI (68 minutes from an empty build in so_signoff4). `SIGNOFF_ARGS=--record` renews the record check's baseline, and `SIGNOFF_ARGS=--release` runs the release bars |
| `make eco1-source` | Release 1.1's patched copy of the RTL, model, cases and testbench under build/eco1/src, from eco/eco1.patch |
| `make check-eco1-model`, `make check-eco1-on-1p0` | The patched model's self-test, and the changed config and parity runs, which must fail on release 1.0's RTL and pass on the copy |
| `make check-eco1-stall-hold`, `make check-eco1-stall-late` | The stall checks on the patched copy |
| `make eco1-synth`, `make eco1-plan`, `make eco1-layout` | Synthesis of the patched copy with release 1.0's settings, the ECO plan from the two netlists (build/eco1/plan/prediction.json), and the ECO on release 1.0's hand-off with its GDS (build/eco1/final) |
| `make eco1-views`, `make check-eco1-equiv`, `make eco1-paths` | Release 1.1's hand-off views, the equivalence of its netlist with the patched RTL, and the timing of the changed endpoints on both layouts |
| `make eco1-signoff` | Release 1.0's database (rebuilt where its inputs changed), the ECO, the views, the sign-off of signoff/malatya_vpc_eco1.toml, then the own checks on the changed layout and the patched copy; not part of CI. `SIGNOFF_ARGS=--release` runs the release bars |
| `make layout-picture` | A picture of a routed layout, 640 pixels wide, with each side's pins named and measured; `PICTURE_MARK` names cells to mark |
| `signoff run signoff/malatya_vpc.toml`, `signoff run signoff/malatya_vpc_eco1.toml` | The sign-off of release 1.0 and of release 1.1 |

Each stage is redone only when the content of its inputs changes. `build/` holds every result and is never committed; it may be a link to a cache folder. `python3 model/gen_seed.py` and `python3 model/gen_cases.py` regenerate the seed table and the test cases.

The tools needed are the installed synthesis, place-and-route, simulation and equivalence tools (tools/README.rst names them, their versions and the step each runs), OpenROAD for pictures and reading views back, KLayout for the GDS merge, ImageMagick's `convert` for the picture's colors, Verilator, Python 3 with NumPy, `patch`, and the `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | Self-checking top-level testbench |
| model/ | Bit-exact Python reference model, seed table and case generators |
| tests/cases/ | Generated test cases and the late-hold patch; tests/netlist/ benches of the netlist checks |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Floorplan, power grid, scan, placement, clock tree, routing, repair, ECO and view stages, release 1.1's ECO plan and stage, the layout picture |
| tools/ | Everything specific to the installed tools |
| scripts/ | Own checks and the CI driver |
| signoff/ | Sign-off configurations of release 1.0 and 1.1, the specification's limits and the list of open items (pending) |
| views/ | Committed LEF abstract and Liberty models, generated by `make views`; release 1.1's models (`malatya_vpc_1.1_*.lib`), generated by `make eco1-views` |
| eco/ | Release 1.1: the patch, the script that makes the patched copy, the check of the changed runs on release 1.0, the ECO's make include, sign-off script and endpoint timing |
| doc/ | Specification (plan.rst), interface, integration notes, design review |
| runs/ | Table of runs, run records, layout picture and report excerpts |
