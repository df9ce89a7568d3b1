# malatya-vpc

malatya-vpc is the precoder coefficient engine of a 16-line VDSL2 vectoring processor. For each of the 4,096 tones it takes the 16x16 complex channel matrix H from the estimation memory, forms the diagonal-dominant first-order inverse P = I + A + A^2 with A = -D^-1 (H - D), and hands P to the precoder's coefficient store in complete two-tone groups. Eight multiply-accumulate lanes square A while a reciprocal unit and a normalizer prepare the next rows, and two shadow banks release each group whole. It is one flat block, `malatya_vpc`, in IHP SG13G2 at 132.48 MHz, with eleven two-port SRAM macros and 87,316 synthesized standard cells.

![Hand-off layout of release 2.0: macro rows, logic bands, TopMetal1 straps, pin sides](runs/layout.png)

**Status: release 2.0, signed off.** Release 2.0 recovers power on release 1.1's outline, pins and clock. Over the workload's busy window it takes 133.58 mW at the typical corner, against 154.65 mW for release 1.1 and a target of at most 139.0 mW. Registers that load in few cycles have clock gates of their own (the row buffer words, the lanes' bank write, a(i,j) and result registers), the BIST registers stop behind gates that only BIST opens, and the group-set registers that release 1.1 made redundant are gone (doc/plan.rst, Power recovery). The function is release 1.1's: a group start that finds a wrong configuration register keeps the working set and pulses `cfg_err` (design review R23). `make signoff SIGNOFF_ARGS=--release` in a fresh clone of commit 80e2d88 with an empty build folder ended `SIGNOFF PASS malatya_vpc: 31 passed` with every own check passing (run so_release20b, runs/signoff_release20.rst). The figures below come from that commit; later commits change only documents and records.

| Release | Commit | Rebuild in a fresh clone | Sign-off configuration | Run |
|---|---|---|---|---|
| 1.0 | 15c5f79 | `make signoff SIGNOFF_ARGS=--release` (68 minutes) | signoff/malatya_vpc.toml | so_signoff4 |
| 1.1 | 8a4be8a (sources of c8786b2) | `make eco1-signoff SIGNOFF_ARGS=--release` (87 minutes beside a CI run) | signoff/malatya_vpc_eco1.toml, an ECO on release 1.0's layout | so_release11 |
| 2.0 | 80e2d88 | `make signoff SIGNOFF_ARGS=--release` (62 minutes, so_release20b) | signoff/malatya_vpc.toml | so_release20b |

Releases 1.0 and 1.1 are rebuilt from their own commits: the main line now holds release 1.1's function in its sources, so release 1.1's patch, ECO configuration and sign-off script stay at its commit. The ECO plan and stage scripts (flow/eco_cone.py, flow/eco_apply.tcl) stay for the next ECO.

## Targets and results

Figures come from so_release20b, unless the row names another run. so_rec20 wrote the record baseline (runs/signoff.csv) on the same layout (hand-off DEF SHA-256 96efc4b8...), which the release run rebuilt from an empty build folder.

| Target | Specification | Release 2.0 | Release 1.1 (so_release11) |
|---|---|---|---|
| Power over the busy window, typical corner | at most 139.0 mW (goal) | 133.58 mW | 154.65 mW |
| Idle standard-cell power | at most 15% of the sustained workload's | 6.44% (6.269 of 97.322 mW): clock tree 4.143, registers on the free clock 2.107, behind the gates 0.000, leakage 0.019 mW; SRAM standby 0.002 mW apart | 12.42% |
| Clock, setup at slow_1p08V_125C, func | 7.548 ns, no negative slack | +0.177 ns | +0.161 ns |
| Setup at typical and fast, func | no negative slack | +1.667 and +2.227 ns | +1.795 and +2.179 ns |
| Hold at fast_1p32V_m40C, both modes | no negative slack | +0.082 ns | +0.079 ns |
| Scan shift at 25 MHz | no negative slack | +15.909 ns setup at slow, +0.082 ns hold at fast | +15.791 ns |
| Port budgets, slew, capacitance, fanout | the specification's and Liberty's | met, both modes, every corner | met |
| Throughput | at most 512 cycles a tone | 512 | 512 |
| Stall, function | every register, SRAM enable and clock-gate enable holds on the edge after the `out_ready` port register falls | every core register and enable checked on every edge of every stall run; the checks name every register and gate of the RTL and netlist, and all fail on a copy whose hold comes one cycle late | same |
| Stall, timing at slow | one cycle from the port register to every flop, SRAM and clock gate | +0.588 ns to flops (7,566 reached), +0.849 ns to bank enables (44), +0.266 ns to the 86 core gate enables, whose clock comes 1.176 ns ahead; 632 loads, 183 repeaters, at most 14 deep | +0.501, +0.592, +0.475 ns |
| Static IR drop | at most 3% per rail | 0.077% on VDD (0.93 mV), 0.149% on VSS (1.78 mV) | 0.112% and 0.129% |
| DRC and LVS | clean | clean: DRC with the kit's 590 main rules, and with its 862 main and extra rules on the same geometry (so_drc_extra20); LVS 227,332 instances, 108,777 nets, 197 ports | clean |
| Equivalence | final netlist equal to the RTL | proved equal to synthesis (8,863 registers), and to the RTL for every output, clock, reset and macro input and 7,672 of 8,863 registers' next states, the rest in 64 random runs of 20,000 cycles; `make check-equiv` also in the CI dry run | proved |
| Coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 98.5% (1,074 of 1,090) and 98.4% (607 of 617); 27 of 30, 18 of 20 in control, the survivors of earlier draws | 98.5%, 98.4%; 27 and 18 |
| Size and area | at most 180,000 cells; die at most 3,950,000 um2 | 87,316 cells synthesized (87,244 by sign-off's count), 1.479 mm2 of cells placed, 69.9% of the core; die 3,949,009 um2 | 87,857 (patched copy); same die |
| Abstract | release 1.1's outline, pins, pin order and supply pins | equal; the antenna figures of 195 pins differ | release 1.0's, byte for byte |
| Clock | mean register arrival, port registers near it | mean 2.283 ns at slow, 0.997 ns at fast, skew 0.817 ns; the models' late arrival at their reference register 2.397 ns at slow | 1.989 ns, 0.885 ns; 2.088 ns |

The own checks of `make signoff` cover what sign-off does not measure: the floorplan and scan targets, the four-state reset, scan shift through every chain, the idle power ratio, the power breakdown, the stall hold and late-hold checks, the stall timing and the abstract against release 1.1's.

### Power by part

`make power-breakdown` splits the busy window's power by kind at the typical corner (runs/power_breakdown.rst). Release 1.1 is run pb_release11 on so_release11's layout; release 2.0 is run pb_release20 on fl2_4's layout, the same DEF as so_release20b.

| Kind (mW) | Release 1.1 (pb_release11) | Release 2.0 (pb_release20) |
|---|---|---|
| Clock-tree buffers | 20.55 | 16.62 |
| Clock gates | 0.14 | 0.35 |
| Register clock pins | 37.97 | 22.58 |
| Registers, rest | 20.67 | 18.61 |
| Combinational logic | 39.16 | 39.15 |
| SRAM macros | 35.31 | 35.31 |
| Leakage | 0.02 | 0.02 |
| Total of the breakdown | 153.82 | 132.63 |
| Sign-off's power check | 154.65 (so_release11) | 133.58 (so_release20b) |

The BIST gates saved 9.13 mW, the row buffer gates 6.39 mW and the lane group gates 6.48 mW, against 6 to 7, 5 and 6 mW expected; the rest of the block took 0.79 mW more.

## Hand-off views

`make views` writes the views of the hand-off layout into `build/flow/views` and reads each back: the GDS, the LEF abstract, Liberty models at slow_1p08V_125C and fast_1p32V_m40C, the final netlist with and without supply pins, SPEF of both corners, and standalone SDC of the `func` and `shift` modes. The LEF and both Liberty models of release 2.0 are committed in views/, and every sign-off compares them with a fresh build. For the chip, the outline, pins, pin order and supply straps are release 1.1's, while the Liberty timing and power, the GDS, the netlists and the SPEF change (doc/integration.rst).

## Closed and open

Closed in release 2.0:

- Power: 133.58 mW over the busy window, 13.6% below release 1.1's 154.65 mW, against a target of 10%. The breakdown of release 1.1 came first, each change names what it cuts, and the record gives what each saved (runs/power_breakdown.rst).
- The power plan was reviewed before the RTL was committed (design review R35 to R40). The lane write gate opens on the lane's write request, the BIST gates are exempt from the stall rule with checks of their own, and the hubs' controls take the BIST reset.
- The 32 redundant group-set registers of release 1.1 are removed (R30).
- The reset port's mission bound ends at the synchronizer's flops in the flow and at sign-off alike, and the floorplan places every signal pin from release 1.1's abstract (runs/release20_layout.rst).
- CI runs its steps side by side: 28 minutes 41 seconds in a dry run of commit 6906f6b from a fresh clone with an empty HOME on an idle machine (11 passed, 0 failed), and 33 minutes 45 seconds beside a release run, against 54 minutes before. The floor is placement, route and the router's checker.
- The kit's extra DRC rules ran on release 2.0's GDS (862 rules, no marker, 5,472 s, run so_drc_extra20).

Open, and not checked:

- The VDSL2 vectoring requirements (Function) still say that a mismatch reverts the group to reset values. Releases 1.1 and 2.0 depart from that text by design (R23); release 1.0 follows it.
- The BIST gates do not follow the stall rule: their exit count of seven edges can overlap the first traffic after BIST (R38). No core state is behind them.
- A reset in test mode with no clock edge is reasoned about (R39) but not simulated.
- Metal density (the block carries no fill, and sign-off's DRC leaves density out), the inside of the SRAM macros in DRC and LVS, gate-level simulation with delays, and scan capture as a timed mode. The equivalence proof holds `scan_en` at 0.
- The antenna figures of the LEF beyond gate and diode areas are the layout tool's own and were not compared with the layout.
- The clock tree's insertion delay rose by about 0.3 ns with the cascaded gates (mean arrival 2.283 ns at slow against 1.989 ns), and the models carry it to the chip.
- The testbench is locked for this release. No bench change was needed; the new gates are covered by the existing runs and the stall checks.

Records of every run that decided something are in runs/, with runs/table.rst as the index.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing (the test command; `.ci/run` calls it), side by side: placement, then the route beside the function checks with coverage and mutants, the model self-test, the late-hold stall check, the floorplan and scan targets, the stall hold check and early sign-off on the placed DEF; then equivalence of the final netlist with the RTL and sign-off of placement, macros, grid, routing, clocks, slack and electrical against signoff/pending |
| `make synth`, `make floorplan`, `make place` | Synthesis, floorplan on the frozen outline with release 1.1's pins, power grid and scan flops, placement with scan chains |
| `make cts`, `make grt`, `make route` | Clock tree, global route, detailed route, the repair stage on the route stage's extraction, the ECO stages on sign-off's parasitics, and the hand-off DEF, netlist, GDS and picture |
| `make views` | The hand-off views, each read back |
| `make check-floorplan` | Floorplan and scan targets on the placed design |
| `make netlist-checks` | Four-state reset check, scan shift through every chain, idle power ratio |
| `make check-stall-hold`, `make check-stall-late`, `make stall-timing` | The stall assertions against every register and gate, the same assertions on a copy whose hold comes one cycle late, and the timing of the run enable from the `out_ready` port register |
| `make check-equiv` | Equivalence of the final netlist with the RTL, scan shift held off |
| `make power-breakdown` | Power of a routed netlist over the busy window, by unit and by kind, with sign-off's typical parasitics |
| `make check-abstract` | The LEF of the build against release 1.1's committed abstract |
| `make signoff` | Rebuilds the block to GDS, builds the views, runs the whole sign-off, then the own checks; not part of CI. `SIGNOFF_ARGS=--record` renews the record check's baseline, and `SIGNOFF_ARGS=--release` runs the release bars |
| `make layout-picture` | A picture of a routed layout, 640 pixels wide, with each side's pins named and measured |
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
| views/ | Committed LEF abstract and Liberty models of release 2.0, generated by `make views`, and release 1.1's abstract, which the pins follow |
