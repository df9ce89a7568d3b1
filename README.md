# malatya-vpc

malatya-vpc is the precoder coefficient engine of a 16-line VDSL2 vectoring processor. For each of the 4,096 tones it takes the 16x16 complex channel matrix H from the estimation memory, forms the diagonal-dominant first-order inverse P = I + A + A^2 with A = -D^-1 (H - D), and hands P to the precoder's coefficient store in complete two-tone groups. Eight multiply-accumulate lanes square A while a reciprocal unit and a normalizer prepare the next rows, and two shadow banks release each group whole. It is one flat block, `malatya_vpc`, in IHP SG13G2 at 132.48 MHz, with eleven two-port SRAM macros and 87,316 synthesized standard cells.

![Hand-off layout of release 2.1: macro rows, logic bands, TopMetal1 straps, the 120 spare clusters, pin sides](runs/layout.png)

**Status: release 2.1, signed off.** Release 2.1 is a new layout of release 2.0's function on the same outline, pins and clock, with 120 clusters of spare cells in the base layers, so that a later fix can be made in metal alone (doc/plan.rst, Spare cells and metal-only changes). Its one RTL change makes each test-mode select of the reset synchronizer one kept multiplexer cell, so that sign-off's crossing search needs no entry beyond the synchronizer's reset scheme (doc/plan.rst, Reset; RTL frozen at c7c88fb). `make signoff SIGNOFF_ARGS=--release` in a fresh clone of commit 40a3ba0 with an empty build folder ended `SIGNOFF PASS malatya_vpc: 31 passed` with every own check passing (run so_release21, runs/signoff_release21.rst). The figures below come from that commit; later commits change only documents and records.

| Release | Commit | Rebuild in a fresh clone | Sign-off configuration | Run |
|---|---|---|---|---|
| 1.0 | 15c5f79 | `make signoff SIGNOFF_ARGS=--release` (68 minutes) | signoff/malatya_vpc.toml | so_signoff4 |
| 1.1 | 8a4be8a (sources of c8786b2) | `make eco1-signoff SIGNOFF_ARGS=--release` (87 minutes beside a CI run) | signoff/malatya_vpc_eco1.toml, an ECO on release 1.0's layout | so_release11 |
| 2.0 | 80e2d88 | `make signoff SIGNOFF_ARGS=--release` (62 minutes, so_release20b) | signoff/malatya_vpc.toml | so_release20b |
| 2.1 | 40a3ba0 | `make signoff SIGNOFF_ARGS=--release` (31 minutes, so_release21) | signoff/malatya_vpc.toml | so_release21 |

Releases 1.0, 1.1 and 2.0 are rebuilt from their own commits. Release 2.0's configuration still lists the reciprocal's reset select as a crossing, and its floorplan has no spare cells. The ECO plan and stage scripts of release 1.1 (flow/eco_cone.py, flow/eco_apply.tcl) stay for a later ECO.

## Targets and results

Figures come from so_release21 unless the row names another run. The record check compared them with release 2.0's baseline (runs/signoff.csv, so_rec20), each within 2%; the baseline was not renewed. The release run's hand-off DEF (SHA-256 5af8ad0e...) equals that of fl21_5, on which the kit's extra DRC rules ran.

| Target | Specification | Release 2.1 | Release 2.0 (so_release20b) |
|---|---|---|---|
| Power over the busy window, typical corner | at most 139.0 mW (goal) | 135.31 mW; the spare cells add 0.00015 mW of leakage and no dynamic power | 133.58 mW |
| Idle standard-cell power | at most 15% of the sustained workload's | 6.03% (5.964 of 98.884 mW): clock tree 3.838, registers on the free clock 2.107, behind the gates 0.000, leakage 0.020 mW; SRAM standby 0.002 mW apart | 6.44% |
| Clock, setup at slow_1p08V_125C, func | 7.548 ns, no negative slack | +0.108 ns | +0.177 ns |
| Setup at typical and fast, func | no negative slack | +1.589 and +2.173 ns | +1.667 and +2.227 ns |
| Hold at fast_1p32V_m40C, both modes | no negative slack | +0.078 ns | +0.082 ns |
| Scan shift at 25 MHz | no negative slack | +16.197 ns setup at slow, +0.078 ns hold at fast | +15.909 ns |
| Port budgets, slew, capacitance, fanout | the specification's and Liberty's | met, both modes, every corner | met |
| Throughput | at most 512 cycles a tone | 512 | 512 |
| Stall, function | every register, SRAM enable and clock-gate enable holds on the edge after the `out_ready` port register falls | every core register and enable checked on every edge of every stall run; all checks fail on a copy whose hold comes one cycle late; the 120 spare flops are counted apart, since their inputs are tied | same |
| Stall, timing at slow | one cycle from the port register to every flop, SRAM and clock gate | +0.723 ns to flops (7,566 reached), +1.020 ns to bank enables (44), +0.770 ns to the 86 core gate enables, whose clock comes 1.067 ns ahead; 618 loads, 201 repeaters, at most 15 deep | +0.588, +0.849, +0.266 ns |
| Static IR drop | at most 3% per rail | 0.236% on VDD (2.83 mV), 0.155% on VSS (1.86 mV) | 0.077% and 0.149% |
| DRC and LVS | clean | clean: DRC with the kit's 590 main rules, and with its 862 main and extra rules on the same geometry (so_drc_extra21b); LVS 228,446 instances, 110,195 nets, 197 ports | clean |
| Equivalence | final netlist equal to the RTL | proved equal to synthesis (8,863 registers), and to the RTL for every output, clock, reset and macro input and 7,674 of 8,863 registers' next states, the rest in 64 random runs of 20,000 cycles; the spare cells are no point of either | proved |
| Crossings | only the synchronizer's reset scheme listed | 3 of 3; `rst_n` reaches only the synchronizer's two flops | 3 of 3 with an entry for the reciprocal's select |
| Coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 98.5% (1,072 of 1,088) and 98.4% (603 of 613); 28 of 30, 18 of 20 in control | 98.5%, 98.4%; 27 and 18 |
| Size and area | at most 180,000 cells; die at most 3,950,000 um2 | 87,305 cells synthesized by sign-off's count, 1.496 mm2 of cells placed with the spares, 70.4% of the core; die 3,949,009 um2 | 87,244; 1.479 mm2, 69.9% |
| Spare cells | about 1% of the synthesized cells, at most 2% of the placed cell area, every logic cell within 200 um of a spare flop | 120 clusters, 960 spare cells (1.10% of 87,305) and 360 ties; 15,019 um2, 1.00% of the placed cell area; farthest logic cell 176 um from a spare flop | none |
| Abstract | release 2.0's outline, pins, pin order and supply pins | equal; the antenna figures of 195 pins differ | equal to release 1.1's |
| Clock | mean register arrival, port registers near it | mean 2.660 ns at slow, 1.178 ns at fast, port registers within 0.278 ns; the models' late arrival at their reference register 2.793 ns at slow | 2.283 ns, 0.997 ns; 2.397 ns |
| CI | within 30 minutes on an idle machine | 14 min 10 s in a dry run of commit ff21e36 from a fresh clone with an empty HOME (13 passed, 0 failed, same hand-off DEF) | 28 min 41 s |

The own checks of `make signoff` cover what sign-off does not measure: the floorplan and scan targets with the spare cells, the four-state reset, scan shift through every chain, the idle power ratio, the power breakdown, the stall hold and late-hold checks, the stall timing and the abstract against release 2.0's.

### Spare cells

Each of the 120 clusters holds one `sg13g2_dfrbpq_1`, two `inv_1`, an `a22oi_1`, an `o21ai_1`, a `nand2_1`, a `nor2_1` and a `buf_2`, with three `tielo` cells. Their inputs are on the ties, their outputs open, and each flop's clock and reset are tied, so the spares load no clock tree and are in no scan chain. The floorplan places them on a 149.4 x 156.7 um grid of free rows found by query, out of the macro halos, the router's channels and the pin areas, and fixes them; later stages leave them untouched. The specification gives the mix, the ties, the grid, the delay of a 200 um connection at slow (0.28 to 0.60 ns on release 2.0's layout) and how each check treats them (doc/plan.rst, Spare cells and metal-only changes). The design review works five late fixes through them (doc/design_review.rst, R44 to R54). The floorplan and scan check holds their count, cells, fixed places, ties, reach and area share, and `make check-floorplan-faults` shows it failing on a DEF with a cluster removed and on one with a spare input off its tie.

### Power by part

`make power-breakdown` splits the busy window's power by kind at the typical corner (runs/power_breakdown.rst). Release 1.1 is run pb_release11 on so_release11's layout; release 2.0 is run pb_release20 on fl2_4's layout, the same DEF as so_release20b; release 2.1 is the power breakdown own check of so_release21.

| Kind (mW) | Release 1.1 (pb_release11) | Release 2.0 (pb_release20) | Release 2.1 (so_release21) |
|---|---|---|---|
| Clock-tree buffers | 20.55 | 16.62 | 18.62 |
| Clock gates | 0.14 | 0.35 | 0.35 |
| Register clock pins | 37.97 | 22.58 | 22.58 |
| Registers, rest | 20.67 | 18.61 | 18.42 |
| Combinational logic | 39.16 | 39.15 | 38.91 |
| SRAM macros | 35.31 | 35.31 | 35.31 |
| Leakage | 0.02 | 0.02 | 0.02 |
| Total of the breakdown | 153.82 | 132.63 | 134.19 |
| Sign-off's power check | 154.65 (so_release11) | 133.58 (so_release20b) | 135.31 (so_release21) |

In release 2.0 the BIST gates saved 9.13 mW, the row buffer gates 6.39 mW and the lane group gates 6.48 mW, against 6 to 7, 5 and 6 mW expected. Release 2.1's 1.56 mW more lies in the clock-tree buffers: the tree on the new floorplan has one more level (runs/release21_layout.rst).

## Hand-off views

`make views` writes the views of the hand-off layout into `build/flow/views` and reads each back: the GDS, the LEF abstract, Liberty models at slow_1p08V_125C and fast_1p32V_m40C, the final netlist with and without supply pins, SPEF of both corners, and standalone SDC of the `func` and `shift` modes. The LEF and both Liberty models of release 2.1 are committed in views/, and every sign-off compares them with a fresh build. For the chip, the outline, pins, pin order and supply straps are release 2.0's, while the Liberty timing and power, the GDS, the netlists (which now hold the spare cells) and the SPEF change (doc/integration.rst).

## Closed and open

Closed in release 2.1:

- Spare cells: 120 clusters planned in the specification from the control logic's cell mix and release 1.1's change, reviewed with five late fixes before the flow change (R44 to R54), entered in the floorplan and held by the floorplan and scan check in CI.
- The reset test selects are one kept multiplexer cell each, and the configuration lists only the synchronizer's reset scheme (crossings 3 of 3).
- The integration notes' unfilled power figure of release 2.0 is filled, and scripts/check_documents.sh, run in CI, fails on any such marker in the README, doc/, views/ and runs/.
- The specification's floorplan and clocking sections give the release layout's figures with their runs, and mark planned figures as plans.
- A clock tree cell fed across a macro row moves to a net of its arrival on its own side, and the detours stage gives a repeater to a net on a failing path that the ECO stage routed round a macro row (runs/release21_layout.rst).

Open, and not checked:

- The spares entered in the floorplan after a trial of the sign-off checks that could object; the way through synthesis was not tried. A used spare flop is outside the scan chains, and the floorplan check does not name its RTL register, which the fix's record must give (R51). The five late fixes of the design review were worked on the trial layout's clusters against release 2.0's slack; their equivalence and frozen checks come with a real fix and were not run (R44 to R50).
- The clock tree's insertion delay rose by about 0.38 ns at slow (mean arrival 2.660 ns against 2.283 ns), with one more tree level on the floorplan with spares, and the models carry it to the chip. Four tree cells fed across a macro row found no net on their side and stayed.
- The VDSL2 vectoring requirements (Function) still say that a mismatch reverts the group to reset values. Releases 1.1 to 2.1 depart from that text by design (R23); release 1.0 follows it.
- The BIST gates do not follow the stall rule: their exit count of seven edges can overlap the first traffic after BIST (R38). No core state is behind them.
- A reset in test mode with no clock edge is reasoned about (R39) but not simulated.
- Metal density (the block carries no fill, and sign-off's DRC leaves density out), the inside of the SRAM macros in DRC and LVS, gate-level simulation with delays, and scan capture as a timed mode. The equivalence proof holds `scan_en` at 0.
- The antenna figures of the LEF beyond gate and diode areas are the layout tool's own and were not compared with the layout.
- `make layout-picture` needs ImageMagick's `convert`, which CI does not use, and flow/layout_picture.tcl relies on variable names inside flow/picture.tcl. The committed 1.1 Liberty models duplicated 1.0's byte for byte; only release 2.1's models are committed now.

Records of every run that decided something are in runs/, with runs/table.rst as the index.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing (the test command; `.ci/run` calls it), side by side: placement, then the route beside the function checks with coverage and mutants, the model self-test, the late-hold stall check, the document check, the floorplan and scan targets with the spare cells and their two faulty DEFs, the stall hold check and early sign-off on the placed DEF; then equivalence of the final netlist with the RTL and sign-off of placement, macros, grid, routing, clocks, slack and electrical against signoff/pending |
| `make synth`, `make floorplan`, `make place` | Synthesis, floorplan on the frozen outline with release 2.0's pins, scan flops, spare cells and power grid, placement with scan chains |
| `make cts`, `make grt`, `make route` | Clock tree, global route, detailed route, the repair stage on the route stage's extraction, the ECO stages on sign-off's parasitics, and the hand-off DEF, netlist, GDS and picture |
| `make views` | The hand-off views, each read back |
| `make check-floorplan`, `make check-floorplan-faults` | Floorplan, scan and spare cell targets on the placed design, and the same check on two faulty copies of the DEF, on which it must fail |
| `make netlist-checks` | Four-state reset check, scan shift through every chain, idle power ratio |
| `make check-stall-hold`, `make check-stall-late`, `make stall-timing` | The stall assertions against every register and gate, the same assertions on a copy whose hold comes one cycle late, and the timing of the run enable from the `out_ready` port register |
| `make check-equiv` | Equivalence of the final netlist with the RTL, scan shift held off |
| `make power-breakdown` | Power of a routed netlist over the busy window, by unit and by kind, with sign-off's typical parasitics |
| `make check-abstract` | The LEF of the build against release 2.0's committed abstract |
| `make signoff` | Rebuilds the block to GDS, builds the views, runs the whole sign-off, then the own checks; not part of CI. `SIGNOFF_ARGS=--record` renews the record check's baseline, and `SIGNOFF_ARGS=--release` runs the release bars |
| `make layout-picture`, `make spare-picture` | A picture of a routed layout, 640 pixels wide, with each side's pins named and measured; the second marks the spare clusters |
| `signoff run signoff/malatya_vpc.toml` | The sign-off |

Each stage is redone only when the content of its inputs changes. `build/` holds every result and is never committed; it may be a link to a cache folder. `python3 model/gen_seed.py` and `python3 model/gen_cases.py` regenerate the seed table and the test cases.

The tools needed are the installed synthesis, place-and-route, simulation and equivalence tools (tools/README.rst names them, their versions and the step each runs), OpenROAD and OpenSTA for pictures, power analysis and reading views back, KLayout for the GDS merge, ImageMagick's `convert` for the picture's colors, Verilator, Python 3 with NumPy, `patch`, and the `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | Self-checking top-level testbench |
| model/ | Bit-exact Python reference model, seed table and case generators |
| tests/cases/ | Generated test cases and the late-hold patch; tests/netlist/ benches of the netlist checks |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Floorplan, power grid, scan, placement, clock tree, routing, repair, ECO and view stages, the ECO plan and stage kept from release 1.1, the layout picture |
| tools/ | Everything specific to the installed tools |
| scripts/ | Own checks and the CI driver |
| signoff/ | Sign-off configuration, the specification's limits and the list of open items (pending) |
| views/ | Committed LEF abstract and Liberty models of release 2.1, generated by `make views`, and release 2.0's abstract, which the pins follow |
