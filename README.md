# malatya-vpc

malatya-vpc is the precoder coefficient engine of a 16-line VDSL2 vectoring processor. For each of the 4,096 tones it takes the 16x16 complex channel matrix H from the estimation memory, forms the diagonal-dominant first-order inverse P = I + A + A^2 with A = -D^-1 (H - D), and hands P to the precoder's coefficient store in complete two-tone groups. It is one flat block, `malatya_vpc`, in IHP SG13G2 at 132.48 MHz, with eight multiply-accumulate lanes, eleven two-port SRAM macros and about 84,000 synthesized standard cells.

![Routed layout](runs/layout.png)

**Status: not signed off.** The RTL, testbench, model and full flow to a routed GDS are in place, and the function checks pass (bench, coverage, mutants). The routed layout passes placement, routing and clock checks, but setup misses at the slow corner by 4.16 ns on the BIST read multiplexer, and DRC, LVS, IR drop, power and equivalence have not been run yet. Every open item stands in signoff/pending with its figure. The block is flat, so its own timing is its flat timing.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at slow_1p08V_125C, func | 7.548 ns, no negative slack | -4.158 ns, 79 of 17,365 endpoints (BIST read multiplexer); +0.915 ns at fast | sign-off so_layout1, commit ab0f0fc |
| Hold at fast_1p32V_m40C | no negative slack | +0.019 ns | sign-off so_layout1 |
| Scan shift at 25 MHz | no negative slack | setup +16.21 ns, hold +0.019 ns | sign-off so_layout1 |
| Placed timing, 5% of the period | WNS at least -0.38 ns | +0.21 ns | placement, runs/floorplan_rows.rst |
| Throughput | at most 512 cycles a tone (LANES = 8) | 512 | bench run workload, CI at ab0f0fc |
| Stall | no beat lost or repeated | every beat once and bit-exact under random and single-cycle `out_ready` pulses, also with every clock gate held open | bench runs stalls (seeds 1 to 3) |
| Idle power | idle at most 15% of sustained | 6.88% (7.905 of 114.936 mW of standard-cell power) | idle power check on the routed netlist of commit ab0f0fc with the typical-corner parasitics of so_layout1 |
| Outline | rectangle about 1.3:1, 62% at the start | core 2225.28 x 1708.56 um (1.302:1), 62.0%; die 2245.44 x 1731.24 um | floorplan check, CI at ab0f0fc |
| Pins | input west, output east, clock, reset, scan and BIST south | 195 pins on their edges | floorplan check |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, no wire on TopMetal2 | floorplan check, sign-off routing |
| Static IR drop | at most 3% per rail | not run | |
| DRC and LVS | clean | not run | |
| Size | about 105,000 cells (estimate) | 86,798 synthesized, 104,351 placed without fill | synthesis and sign-off so_layout1 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | CI at ab0f0fc |
| Coverage | 90% of lines and branches | 98.2% and 98.0% | CI at ab0f0fc |
| Four-state reset check | no control output unknown after reset | fails: `scan_out[6:0]` unknown, chains end on registers without reset | reset check on the routed netlist of commit ab0f0fc |
| Scan shift | a pattern through each of eight chains | passes, chains of 1,011 and 1,012 flops | scan shift check on the routed layout of commit ab0f0fc |
| Macro clock ahead of registers | about 0.7 ns | 0.68 to 0.78 ns at slow | clock report of the routed layout |

## Open

- Setup at the slow corner: the BIST read multiplexer gathers eleven bank registers across the die in one cycle (-4.158 ns); the next fix is an OR gather with a select registered at each bank. Recovery of the reset into lane 2's write registers (-0.855 ns), and slew on the same long nets.
- The four-state reset check fails on `scan_out[6:0]`, because seven chains end on registers without reset.
- Not run yet: the whole sign-off (DRC, LVS, grid, IR drop, power, equivalence, gate-level simulation, crossings, structure), the equivalence proof of the routed netlist, the hand-off views beyond DEF, netlist and GDS.
- The RTL is not frozen, so the outline still follows the synthesized area.

Records of every run that decided something are in runs/, with runs/table.rst as the index.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing (the test command; `.ci/run` calls it): function checks with coverage and mutants, model self-test, the flow at full size through detailed routing and GDS, the floorplan and scan targets, early sign-off on the placed DEF, and sign-off of placement, routing, clocks, slack and electrical against signoff/pending |
| `make synth`, `make floorplan`, `make place` | Synthesis, floorplan with power grid and scan flops, placement with scan chains |
| `make cts`, `make grt`, `make route` | Clock tree, global route, detailed route with the hand-off DEF, netlist, GDS and picture |
| `make check-floorplan` | Floorplan and scan targets on the placed design |
| `make netlist-checks` | Four-state reset check, scan shift through every chain, idle power ratio |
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
| flow/ | Floorplan, power grid, scan, placement, clock tree and routing stages |
| tools/ | Everything specific to the installed tools |
| scripts/ | Own checks and the CI driver |
| signoff/ | Sign-off configuration, the specification's limits and the list of open items (pending) |
| doc/ | Specification (plan.rst), interface, integration notes, design review |
| runs/ | Table of runs, run records, layout picture and report excerpts |
