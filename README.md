# malatya-vpc

malatya-vpc is the precoder coefficient engine of a 16-line VDSL2 vectoring processor. For each of the 4,096 tones it takes the 16x16 complex channel matrix H from the estimation memory, forms the diagonal-dominant first-order inverse P = I + A + A^2 with A = -D^-1 (H - D), and hands P to the precoder's coefficient store in complete two-tone groups. Eight multiply-accumulate lanes square A while a reciprocal unit and a normalizer prepare the next rows, and two shadow banks release each group whole. It is one flat block, `malatya_vpc`, in IHP SG13G2 at 132.48 MHz, with eleven two-port SRAM macros and 87,283 synthesized standard cells.

![Hand-off layout of release 2.2: macro rows, logic bands, TopMetal1 straps, the 120 spare clusters, pin sides](runs/layout.png)

**Status: release 2.2.1, signed off.** Release 2.2.1 is release 2.2's netlist and layout with mended checks at the top of the RTL: a check that compares two clock edges skips a pair with a reset in test mode between them, so that a reset in test mode with the clock stopped no longer stops a simulation of the RTL, and bench run reset makes three such resets (doc/plan.rst, Reset and Verification; runs/release221.rst). `make signoff SIGNOFF_ARGS=--release` in a fresh clone of commit 24c2b0c with an empty build folder ended `SIGNOFF PASS malatya_vpc: 31 passed` with every own check passing, and gave release 2.2's hand-off DEF (run so_release221, runs/signoff_release221_excerpt.txt). The RTL is frozen at 24c2b0c. The figures below come from that commit; later commits change only documents and records.

Release 2.2 is a new layout on release 2.1's outline, pins, clock and spare clusters with three repairs at the ports (doc/plan.rst; runs/release22_repairs.rst). A group start that finds a wrong configuration register now gives that group the reset values, as the VDSL2 vectoring requirements state (Configuration). A BIST strobe sampled while `bist_en` is low does nothing (BIST). The reset is sampled by the synchronizer in mission mode and a link hold clears the link port registers one edge before the core's reset, so no link output changes between clock edges and no transfer is taken by logic in reset (Reset). `make signoff SIGNOFF_ARGS=--release` in a fresh clone of commit 1f42b92 ended `SIGNOFF PASS malatya_vpc: 31 passed` with every own check passing (run so_release22, runs/signoff_release22.rst).

| Release | Commit | Rebuild in a fresh clone | Sign-off configuration | Run |
|---|---|---|---|---|
| 1.0 | 15c5f79 | `make signoff SIGNOFF_ARGS=--release` (68 minutes) | signoff/malatya_vpc.toml | so_signoff4 |
| 1.1 | 8a4be8a (sources of c8786b2) | `make eco1-signoff SIGNOFF_ARGS=--release` (87 minutes beside a CI run) | signoff/malatya_vpc_eco1.toml, an ECO on release 1.0's layout | so_release11 |
| 2.0 | 80e2d88 | `make signoff SIGNOFF_ARGS=--release` (62 minutes, so_release20b) | signoff/malatya_vpc.toml | so_release20b |
| 2.1 | 40a3ba0 | `make signoff SIGNOFF_ARGS=--release` (31 minutes, so_release21) | signoff/malatya_vpc.toml | so_release21 |
| 2.2 | 1f42b92 | `make signoff SIGNOFF_ARGS=--release` (35 minutes, so_release22) | signoff/malatya_vpc.toml | so_release22 |
| 2.2.1 | 24c2b0c | `make signoff SIGNOFF_ARGS=--release` (35 minutes, so_release221) | signoff/malatya_vpc.toml | so_release221 |

Releases 1.0 to 2.2 are rebuilt from their own commits. Their record check compares with the baseline of their own time: release 2.2's run renewed runs/signoff.csv (so_rec22), against which release 2.2.1 passed. Release 2.2 was laid out anew rather than as a metal-only change, since its repairs need about 90 cells at the link ports and in `vpc_cfg`, more than the spare clusters within reach hold (doc/plan.rst, Spare cells and metal-only changes). The ECO plan and stage scripts of release 1.1 (flow/eco_cone.py, flow/eco_apply.tcl) stay in the tree for a later ECO; they run at release 1.1's commit (c8786b2), not in the build or CI.

## Targets and results

Figures come from so_release221 unless the row names another run. Its hand-off DEF (SHA-256 bd2d779e...) equals that of so_release22 and fl22_1, on which the kit's extra DRC rules ran (so_drc_extra22), and 91 of the 92 figures of sign-off's report equal so_release22's; the other is the time of the RTL check's simulation (runs/release221.rst). The record check compared them with the baseline that so_rec22 renewed on the same layout (runs/signoff.csv).

| Target | Specification | Release 2.2.1 | Release 2.1 (so_release21) |
|---|---|---|---|
| Power over the busy window, typical corner | at most 139.0 mW (goal) | 131.88 mW | 135.31 mW |
| Idle standard-cell power | at most 15% of the sustained workload's | 6.22% (5.950 of 95.664 mW): clock tree 3.812, 364 registers on the free clock 2.118, behind the gates 0.000, leakage 0.019 mW; SRAM standby 0.002 mW apart | 6.03% |
| Clock, setup at slow_1p08V_125C, func | 7.548 ns, no negative slack | +0.207 ns | +0.108 ns |
| Setup at typical and fast, func | no negative slack | +1.786 and +2.440 ns | +1.589 and +2.173 ns |
| Hold at fast_1p32V_m40C, both modes | no negative slack | +0.075 ns | +0.078 ns |
| Scan shift at 25 MHz | no negative slack | +16.107 ns setup at slow, +0.075 ns hold at fast | +16.197 ns |
| Port budgets, slew, capacitance, fanout | the specification's and Liberty's | met, both modes, every corner | met |
| Throughput | at most 512 cycles a tone | 512 | 512 |
| Reset at the links | no port accepts a transfer while the logic behind it is in reset; what an engine-only reset does is specified | `rst_n` reaches only the synchronizer's data input in mission mode; every link output changes on a clock edge through timed paths, held from one edge before the core's reset until its release; bench runs check it at the ports | outputs cleared asynchronously |
| Stall, function | every register, SRAM enable and clock-gate enable holds on the edge after the `out_ready` port register falls | every core register and enable checked on every edge of every stall run; all checks fail on a copy whose hold comes one cycle late; the 120 spare flops are counted apart | same |
| Stall, timing at slow | one cycle from the port register to every flop, SRAM and clock gate | +0.366 ns to flops (7,567 reached), +1.128 ns to bank enables (44), +0.523 ns to the 86 core gate enables, whose clock comes 0.856 ns ahead; 615 loads, 189 repeaters, at most 14 deep; the check now fails on a negative or missing slack | +0.723, +1.020, +0.770 ns |
| Static IR drop | at most 3% per rail | 0.103% on VDD (1.23 mV), 0.193% on VSS (2.31 mV) | 0.236% and 0.155% |
| DRC and LVS | clean | clean: DRC with the kit's 590 main rules, and with its 862 main and extra rules on the same geometry (so_drc_extra22); LVS 227,795 instances, 110,165 nets, 197 ports | clean |
| Equivalence | final netlist equal to the RTL | proved equal to synthesis (8,866 registers), and to the RTL for every output, clock, reset and macro input and 7,689 of 8,866 registers' next states, the rest in 64 random runs of 20,000 cycles | proved |
| Crossings | only the synchronizer's scheme listed | 3 of 3; `rst_n` reaches only the synchronizer's first flop | 3 of 3 |
| Coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 98.6% (1,101 of 1,117) and 98.4% (609 of 619); 28 of 30, 18 of 20 in control | 98.5%, 98.4%; 28 and 18 |
| Size and area | at most 180,000 cells; die at most 3,950,000 um2 | 87,283 cells synthesized, 1.487 mm2 of cells placed with the spares, 70.1% of the core; die 3,949,009 um2 | 87,305; 1.496 mm2, 70.4% |
| Spare cells | about 1% of the synthesized cells, at most 2% of the placed cell area, every logic cell within 200 um of a spare flop | 120 clusters, 960 spare cells and 360 ties; 15,019 um2, 1.01% of the placed cell area; farthest logic cell 176 um from a spare flop | 1.00%, 176 um |
| Abstract | release 2.0's outline, pins, pin order and supply pins | equal; the antenna figures of 193 pins differ | equal; 195 pins differ |
| Clock | mean register arrival, port registers near it | mean 2.543 ns at slow, 1.115 ns at fast, port registers within 0.165 ns; the models' late arrival at their reference register 2.671 ns at slow | 2.660 ns, 1.178 ns; 2.793 ns |
| CI | within 30 minutes on an idle machine | 15 min 32 s in a dry run of commit a1db777 from a fresh clone with an empty HOME (13 passed, 0 failed, same hand-off DEF) | 14 min 10 s |

The own checks of `make signoff` cover what sign-off does not measure: the floorplan and scan targets with the spare cells, the four-state reset (link outputs known from the third edge of a power-up reset), scan shift through every chain, the idle power ratio, the power breakdown, the stall hold and late-hold checks, the stall timing, which judges its own slacks, and the abstract against release 2.0's.

### Spare cells

Each of the 120 clusters holds one `sg13g2_dfrbpq_1`, two `inv_1`, an `a22oi_1`, an `o21ai_1`, a `nand2_1`, a `nor2_1` and a `buf_2`, with three `tielo` cells. Their inputs are on the ties, their outputs open, and each flop's clock and reset are tied, so the spares load no clock tree and are in no scan chain. The floorplan places them on a 149.4 x 156.7 um grid of free rows found by query, out of the macro halos, the router's channels and the pin areas, and fixes them; later stages leave them untouched. The specification gives the mix, the ties, the grid, the delay of a 200 um connection at slow (0.28 to 0.60 ns on release 2.0's layout) and how each check treats them (doc/plan.rst, Spare cells and metal-only changes). The design review works five late fixes through them (doc/design_review.rst, R44 to R54). The floorplan and scan check holds their count, cells, fixed places, ties, reach and area share, and `make check-floorplan-faults` shows it failing on a DEF with a cluster removed and on one with a spare input off its tie.

### Power by part

`make power-breakdown` splits the busy window's power by kind at the typical corner (runs/power_breakdown.rst). Release 1.1 is run pb_release11 on so_release11's layout; release 2.0 is run pb_release20 on fl2_4's layout, the same DEF as so_release20b; release 2.1 is the power breakdown own check of so_release21, and release 2.2 that of so_release22.

| Kind (mW) | Release 1.1 (pb_release11) | Release 2.0 (pb_release20) | Release 2.1 (so_release21) | Release 2.2 (so_release22) |
|---|---|---|---|---|
| Clock-tree buffers | 20.55 | 16.62 | 18.62 | 15.55 |
| Clock gates | 0.14 | 0.35 | 0.35 | 0.34 |
| Register clock pins | 37.97 | 22.58 | 22.58 | 22.59 |
| Registers, rest | 20.67 | 18.61 | 18.42 | 18.33 |
| Combinational logic | 39.16 | 39.15 | 38.91 | 38.83 |
| SRAM macros | 35.31 | 35.31 | 35.31 | 35.32 |
| Leakage | 0.02 | 0.02 | 0.02 | 0.02 |
| Total of the breakdown | 153.82 | 132.63 | 134.19 | 130.98 |
| Sign-off's power check | 154.65 (so_release11) | 133.58 (so_release20b) | 135.31 (so_release21) | 131.88 (so_release22) |

In release 2.0 the BIST gates saved 9.13 mW, the row buffer gates 6.39 mW and the lane group gates 6.48 mW, against 6 to 7, 5 and 6 mW expected. Release 2.1's 1.56 mW more lay in the clock-tree buffers, whose tree had one more level (runs/release21_layout.rst). Release 2.2's clock-tree buffers take 3.07 mW less, with a mean arrival 0.12 ns earlier at slow; the cause was not analysed.

## Hand-off views

`make views` writes the views of the hand-off layout into `build/flow/views` and reads each back: the GDS, the LEF abstract, Liberty models at slow_1p08V_125C and fast_1p32V_m40C, the final netlist with and without supply pins, SPEF of both corners, and standalone SDC of the `func` and `shift` modes. The LEF and both Liberty models of release 2.2 are committed in views/, and every sign-off compares them with a fresh build. For the chip, the outline, pins, pin order and supply straps are release 2.0's, while the Liberty timing and power, the GDS, the netlists and the SPEF change, and so does what the chip must do with `rst_n` (doc/integration.rst).

## Closed and open

Closed in release 2.2.1:

- A check of the top that compares two clock edges, the link-hold checks and the stall checks, skips a pair with a reset in test mode between them or whose earlier edge is in test mode. A reset in test mode with the clock stopped, followed by a reset in mission mode, no longer stops a simulation of the RTL, and the checks still fail on a hold that comes late in mission mode. Bench run reset makes three such resets while both links stream (runs/release221.rst).
- The interface states that `bist_rdata` is the one output that a reset in mission mode changes between edges, and no longer gives a measured figure as the front end's part of `cfg_err`'s delay, which is not bounded.

Closed in release 2.2:

- A group start that finds a wrong configuration register gives that group alone the reset values and leaves the working set as it was, as the VDSL2 vectoring requirements (Function) state. The reference model, its self-test, the cases and the specification follow (design review R57).
- `bist_we` and `bist_re` sampled with `bist_en` low do nothing (R58).
- The reset asserts on clock edges in mission mode. The link port registers change only on a clock edge, through a link hold that lasts from one edge before the core's reset until its release, however short the pulse (R59, R60). The testbench checks the link outputs against the clock edges and counts transfers at the ports whatever `rst_n` is, and the four-state check starts the clock on the unknown state with `rst_n` low.
- `make stall-timing` judges its own slacks and fails on a negative or missing one.
- The specification's front-end rate, the place of the `out_ready` register, the timing of `cfg_err`, the end of a reset, test mode and the reset of `bist_rdata` are stated as measured (runs/release22_documents.rst).

Open, and not checked:

- At power-up the clock must run while `rst_n` is low: with the clock stopped the block is not reset, and its link outputs are unknown until the third edge with `rst_n` low. No asynchronous path for a reset with the clock stopped is kept, because it would let link outputs change between edges (doc/plan.rst, Reset).
- `bist_rdata` is still cleared between edges by a reset; a reset ends a BIST session (R63). The BIST select, address and data registers still load while `bist_en` is low, which opens one macro's BIST gate for a cycle at the next entry with no access.
- No bench case resets the block during a stall in mission mode, during BIST or next to an erroneous group start, and none leaves test mode with `rst_n` high and lets the clock run before the reset in mission mode (R64 to R66, R70); a scratch run of one such order passed (runs/release221.rst). The controller of `rst_n` must restart the source's configuration after a reset, since nothing at the ports shows one (R68).
- The front end's part of `cfg_err`'s delay is not bounded in the specification; the earliest edge is.
- The spares entered in the floorplan after a trial of the sign-off checks that could object; the way through synthesis was not tried. A used spare flop is outside the scan chains, and the floorplan check does not name its RTL register (R51). Release 2.2's repairs were laid out anew, so no fix has yet used the spares.
- The BIST gates do not follow the stall rule: their exit count of seven edges can overlap the first traffic after BIST (R38). Bench run reset makes resets in test mode with no clock edge, but no BIST entry follows one, so the hubs' state at that entry (R39) is reasoned about, not simulated.
- Metal density (the block carries no fill, and sign-off's DRC leaves density out), the inside of the SRAM macros in DRC and LVS, gate-level simulation with delays, and scan capture as a timed mode. The equivalence proof holds `scan_en` at 0.
- The antenna figures of the LEF beyond gate and diode areas are the layout tool's own and were not compared with the layout.
- `make layout-picture` needs ImageMagick's `convert`, which CI does not use, and flow/layout_picture.tcl relies on variable names inside flow/picture.tcl.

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
| `make check-stall-hold`, `make check-stall-late`, `make stall-timing` | The stall assertions against every register and gate, the same assertions on a copy whose hold comes one cycle late, and the timing of the run enable from the `out_ready` port register, which fails on a negative or missing slack |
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
| views/ | Committed LEF abstract and Liberty models of releases 2.2 and 2.2.1, generated by `make views`, and release 2.0's abstract, which the pins follow |
