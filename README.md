# malatya-vpc

malatya-vpc is the precoder coefficient engine of a 16-line VDSL2 vectoring processor. For each of the 4,096 tones it takes the 16x16 complex channel matrix H from the estimation memory, forms the diagonal-dominant first-order inverse P = I + A + A^2 with A = -D^-1 (H - D), and hands P to the precoder's coefficient store in complete two-tone groups. It is one flat block, `malatya_vpc`, in IHP SG13G2 at 132.48 MHz, with eight multiply-accumulate lanes, eleven two-port SRAM macros and 88,268 synthesized standard cells.

![Routed layout](runs/layout.png)

**Status: signed off.** `make signoff` on commit 099b394 ended `SIGNOFF PASS` (run so_signoff3, runs/signoff_full.rst), and the flow of every later commit gives the same hand-off DEF (runs/eco_signoff_parasitics.rst): 29 checks pass, DRC and LVS among them, signoff/pending holds no row, and the own checks (floorplan and scan targets, four-state reset, scan shift, idle power) pass. Setup at the slow corner meets with +0.249 ns, hold at the fast corner with +0.092 ns, and no slew, capacitance or fanout limit is broken. The RTL is frozen at commit 15d1d52. The routed block is repaired on the parasitics that sign-off itself extracts, in two ECO stages after detailed routing (runs/eco_signoff_parasitics.rst). The block is flat, so its own timing is its flat timing.

## RTL freeze and outline

The RTL is frozen at commit 15d1d52, and the outline with it: core 2241.12 x 1723.68 um (1.300:1, 62.0% at the start from 88,268 synthesized cells and 1.173 mm2 of cell area), die 2261.28 x 1746.36 um, 3,949,009 um2 (synthesis and floorplan of that commit; the specification, Floorplan, Sizes). An RTL change after the freeze needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures are from the `make signoff` run so_signoff3 on commit 099b394 unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at slow_1p08V_125C, func | 7.548 ns, no negative slack | +0.249 ns | so_signoff3 |
| Setup at typ_1p20V_25C, func | no negative slack | +1.912 ns | so_signoff3 |
| Recovery and removal, func | no negative slack | met at every corner | so_signoff3 |
| Hold at fast_1p32V_m40C | no negative slack | +0.092 ns | so_signoff3 |
| Scan shift at 25 MHz | no negative slack | +16.202 ns setup at slow, hold +0.092 ns at fast | so_signoff3 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | none broken, both modes, every corner | so_signoff3 |
| Throughput | at most 512 cycles a tone (LANES = 8) | 512 | bench run workload, so_signoff3 |
| Stall | no beat lost or repeated | every beat once and bit-exact under random and single-cycle `out_ready` pulses, also with every clock gate held open | bench runs stalls (seeds 1 to 3), so_signoff3 |
| Idle power | idle at most 15% of sustained | 11.93% (14.386 of 120.579 mW of standard-cell power) | idle power check on the routed netlist with the typical-corner parasitics of so_signoff3 |
| Power | (recorded) | 121.68 mW on the workload at the typical corner | so_signoff3 |
| Outline | rectangle about 1.3:1, 62% at the start | core 2241.12 x 1723.68 um (1.300:1), 62.0%; die 2261.28 x 1746.36 um | floorplan and scan targets check on the routed DEF, so_signoff3 |
| Pins | input west, output east, clock, reset, scan and BIST south | 195 pins on their edges | same check |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, no wire on TopMetal2 | same check, sign-off routing |
| Static IR drop | at most 3% per rail | 0.097% on VDD, 0.180% on VSS, at 121.68 mW on the workload | so_signoff3 |
| DRC and LVS | clean | clean (the kit's decks; the SRAM macros are black boxes, and density was not checked) | so_signoff3 |
| Equivalence | final netlist equal to the RTL, scan held off | proved (two jobs through the synthesized netlist) | `make check-equiv`, CI dry run of commit 099b394 |
| Size | about 105,000 cells (estimate) | 88,268 synthesized, 107,076 placed without fill | synthesis, so_signoff3 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | so_signoff3 |
| Coverage | 90% of lines and branches | 98.3% and 98.0% | so_signoff3 |
| Four-state reset check | no control output unknown after reset | passes | reset check on the routed netlist, so_signoff3 |
| Scan shift | a pattern through each of eight chains | passes, chains of 1,110 and 1,111 flops, each ending on a register with a reset | scan shift check on the routed layout, so_signoff3 |
| Macro clock ahead of registers | about 0.7 ns | 0.76 to 0.81 ns at slow, mean register arrival 2.40 ns; port registers within 0.164 ns of the mean | clock report (flow/clock_report.tcl) of the hand-off on the parasitics of so_signoff3, run clk_handoff |

## Open

- Not checked: metal density (the sign-off DRC leaves it out), the inside of the SRAM macros in DRC and LVS, and gate-level simulation with delays. The equivalence proof holds scan_en at 0 and leaves the scan chains to the scan shift check. Sign-off's rtl check rests 1,177 of 30,134 compare points on random cycles.
- A stricter antenna deck for nets into the macros, whose LEF has no antenna figures (the kit's deck without the credit for protection diodes), found nothing in the hand-off GDS; that deck is no check of the project and was not seen to fail on a bad input (runs/eco_signoff_parasitics.rst).
- The route stage's own routed timing reads better than sign-off's on the long nets round the macro rows, since sign-off extracts the slow corner with 12% more capacitance; the ECO stages close that gap by repairing on sign-off's own parasitics, and nets that they route anew may use the narrow gaps between the macros, which the route stage kept closed.
- The idle power ratio is 11.93% of the sustained power, under the 15% limit; about 820 registers for BIST, the shadow bank writes and the reset branches run on the free clock.
- Bits 0 to 12 of each lane's result register never reach the output (26 flops a lane serve no function).

Records of every run that decided something are in runs/, with runs/table.rst as the index.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing (the test command; `.ci/run` calls it): function checks with coverage and mutants, model self-test, the flow at full size through detailed routing and GDS, equivalence of its final netlist with the RTL, the floorplan and scan targets, early sign-off on the placed DEF, and sign-off of placement, macros, grid, routing, clocks, slack and electrical against signoff/pending |
| `make synth`, `make floorplan`, `make place` | Synthesis, floorplan with power grid and scan flops, placement with scan chains |
| `make cts`, `make grt`, `make route` | Clock tree, global route, detailed route, the two ECO stages on sign-off's parasitics, and the hand-off DEF, netlist, GDS and picture |
| `make check-floorplan` | Floorplan and scan targets on the placed design |
| `make netlist-checks` | Four-state reset check, scan shift through every chain, idle power ratio |
| `make check-equiv` | Equivalence of the final netlist with the RTL, scan shift held off |
| `make signoff` | Rebuilds the block to GDS, runs the whole sign-off, then the floorplan and scan targets, the four-state reset check, the scan shift and the idle power ratio on the routed layout; not part of CI (about two hours). `SIGNOFF_ARGS=--record` renews the record check's baseline after a change that moves the main figures |
| `signoff run signoff/malatya_vpc.toml` | The sign-off |

Each stage is redone only when the content of its inputs changes. `build/` holds every result and is never committed; it may be a link to a cache folder. `python3 model/gen_seed.py` and `python3 model/gen_cases.py` regenerate the seed table and the test cases.

The tools needed are the installed synthesis, place-and-route, simulation and equivalence tools (tools/README.rst names them, their versions and the step each runs), OpenROAD for pictures, KLayout for the GDS merge, Verilator, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | Self-checking top-level testbench |
| model/ | Bit-exact Python reference model, seed table and case generators |
| tests/cases/ | Generated test cases; tests/netlist/ benches of the netlist checks |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Floorplan, power grid, scan, placement, clock tree, routing and ECO stages |
| tools/ | Everything specific to the installed tools |
| scripts/ | Own checks and the CI driver |
| signoff/ | Sign-off configuration, the specification's limits and the list of open items (pending) |
| doc/ | Specification (plan.rst), interface, integration notes, design review |
| runs/ | Table of runs, run records, layout picture and report excerpts |
