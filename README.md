# Ouistreham-PBW

Ouistreham-PBW is the parameter-buffer writer of a tile-based mobile GPU. It takes one binned primitive a cycle from the front end, encodes a strip-continue, swap or restart code for every bin that the primitive covers, and writes a control list for each of the 512 screen bins into memory over a 128-bit AXI4 write master. It is built in ASAP7 at 850 MHz as eight placements of one hardened slice (`pbw_slice`, 64 bins and eight register-file macros each) beside a spine (`pbw_top`) that broadcasts primitives, hands out block pointers and merges the slices' bursts. The slices sit on a switched rail (`VDD_PB`) and the spine on the GPU rail (`VDD`).

![Routed top, run top_route_second](doc/images/pbw_top_routed.png)

The picture shows the routed top of run `top_route_second` (442.368 x 234.36 um): four slices below and four mirrored slices above the spine, drawn as their abstracts, and the spine's cells coloured by unit (input and broadcast, allocator, arbiter and merge, AXI master, ring and crossings, power control and clock gates, clamps).

The design is not signed off. The slice is signed off on its own (SIGNOFF PASS, run `slice_route_sixth`). The top is routed, extracted and written to GDS with its views, and its whole sign-off run fails on the clock slew of four pins, a well-tap item of the merged GDS and the static drop of `VDD_PB` and `VSS`. Flat timing across the hierarchy misses hold at the slice ports by up to 27 ps, which the timing on the slice views does not show. Each miss stands in `signoff/pending` with its figure.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, slice | 1.176 ns | setup +125.1 ps, hold +5.7 ps over all modes and corners, extracted (SIGNOFF PASS) | `slice_route_sixth` |
| core clock at SS, top on the slice views | 1.176 ns | setup +15.7 ps, hold +2.1 ps over all modes and corners, extracted; slack passes | `top_route_second` |
| core clock, flat across the hierarchy | 1.176 ns | setup +19.0 ps at SS; hold -15.7 ps at SS and -27.1 ps at FF across the slice ports (missed) | `top_route_second`, `make flat-sta` |
| slice ports against the spine's clock | within 5% of the period (58.8 ps) | slice registers 22.5 ps from the spine's mean at SS, 14.5 ps at FF | `top_route_second`, `scripts/check_top.tcl` |
| SLVT share | at most 28% | 11.8% of the block, 12.3% in the slice | `top_route_second`, `slice_route_sixth` |
| slice utilization | 53% | 54.3% of the core after routing (52.0% after the first placement) | `slice_route_sixth` |
| channels between slices | at most 10 um | 6.048 um | `top_route_second` |
| outline | slices in two rows of four, upper row mirrored, ports on the spine side | as specified, checked by `scripts/check_top.tcl` | `top_route_second` |
| routing layers | slices to M6, spine to M7, M8 and M9 for power | no signal wire above M6 in the slice or above M7 at the top | `slice_route_sixth`, `top_route_second` |
| placed instances | about 190,000 | 214,499 without taps and fill (24,178 a slice, 21,075 in the spine) | `top_route_second` |
| scan chains | 10 chains, none across a rail or a clock | 8 x 3,241 flops in the slices, 3,044 on `clk` and 300 on `ring_clk` in the spine; every chain shifts in simulation | `make scan-shift` |
| W beats in the peak workload | at least 95% | 100% | bench `test=workload` |
| slice encode rate | at least 98% | 100% | bench `test=encode_rate` |
| close latency | at most 14 cycles | 12 cycles on all eight slices | bench `test=latency` |
| static IR drop, slice share | 0.6% at the workload's power | 0.43% on `VDD`, 0.43% on `VSS` at 59.2 mW | `slice_route_sixth` |
| static IR drop, top share | 1.8% | `VDD` 0.53%; `VDD_PB` 4.06% and `VSS` 3.51% (missed) | `top_route_second` |
| power cycle on the final netlists | no unknown into the spine, workload against the model after power-up | passes: 410 isolated cycles with no unknown, 9,781 cycles and 6,392 W beats in all | `make power-cycle` |
| four-state reset | no control output unknown after reset | passes on the RTL and on the final netlists | `make fourstate` |
| coverage and mutants | 90% lines and branches | top: 99.5% lines, 99.4% branches, mutants 93.3% (28 of 30) and 75% of control mutants; slice: 100% and 100%, mutants 96.7% and 95% | sign-off runs |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 27 checks; top: SIGNOFF FAIL, 26 checks passed (slack, electrical, crossings, drc, levels, equiv, gatesim among them), failed clocks, lvs wells, ir and record | `slice_route_sixth`, `top_route_second` |

Figures that rest on the register files' typical-only model (their power, the drop and the paths through them) are estimates.

## RTL freeze

The RTL was frozen at commit `a9ad636`, the last change to `rtl/` and `models/`. Since then an RTL change needs a reason from a report, a review or a failing test. The slice's and the die's outline and their derivation from 53% utilization are in the floorplan chapter of the specification.

## Open items

The misses stand in `signoff/pending`, each with its figure. At the top these are the clock slew of four pins at the typical corner, the well-tap item of the merged GDS, the drop on `VDD_PB` and `VSS` (the slices draw 59.2 mW each in their register files' Liberty view, twice the plan's estimate, so the top's grid needs more metal), the sign-off figures' record, and the hold across the slice ports that flat timing shows. The post-route repair stage with extracted parasitics is not built: extraction inside the route stage dropped the router's patches, so the flow now repairs with margins before routing. `make signoff` has not yet run end to end from a clean checkout in one go. Its stages and checks ran from their own targets, and the top was placed and routed on the slice views of the fifth slice route and finished with the sixth route's layout, which has the same abstract and differs only in its routing. The two cell-model generators of the own simulations (`scripts/gatesim` through Yosys, `scripts/fourstate` in Python for exact unknowns) overlap.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, integration notes and the design review (reStructuredText) |
| `rtl/` | Verilog: `slice/` the slice, `spine/` the spine and `pbw_top`, `lib/` the synchronizer, clock-gate and clamp wrappers |
| `models/` | simulation models of the two register-file macros with their real pins |
| `tb/` | the reference model and the self-checking top-level testbench |
| `constraints/` | SDC of each level, one file that reads the mode from `SIGNOFF_MODE` |
| `upf/` | the power intent of `pbw_top` |
| `flow/` | OpenROAD-flow-scripts configurations and Tcl hooks of each level, and the shared scan scripts |
| `scripts/` | the project's own checks: targets, scan shift, four-state reset, power cycle, flat timing, drop maps and bump feed points |
| `tests/cases/` | inputs that make the own checks fail, to show that they can |
| `signoff/` | sign-off configurations, the locked limits, the bump feed points and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | the table of runs, the sign-off figures and a record of each run that decided something |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, side by side:

- the bench, coverage and mutants at both levels (`signoff run --only lock,design,bench,coverage,mutants`),
- the slice's flow through detailed placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, then `scripts/check_floorplan.tcl` and `signoff run --early` on the placed slice,
- the top's synthesis and `signoff run --early` on its netlist.

`make` builds both levels to GDS and writes the hand-off views: the slice's LEF and Liberty (one session a corner) in `build/pbw_slice/views`, the top's in `build/pbw_top/views`, and each level's netlist, SPEF and SDC beside its GDS in `build/*/results/asap7/*/base` (`6_final.*`). `make signoff` then runs the sign-off of both levels and the own checks (`make checks`): the target checks of each level, the drop maps, the scan shift through every chain, the four-state reset run, the power-cycle run and flat timing. It takes hours.

`build/` holds everything that is built. Make it a link to a folder outside the checkout if you want results to survive a new checkout.

## Tools

| tool | use |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys | synthesis, floorplan, placement, clock tree, routing, extraction and the views |
| ASAP7 platform of OpenROAD-flow-scripts | cells, register files, technology |
| Verilator | the bench through `signoff`, and the top's scan shift |
| Icarus Verilog | the four-state reset run, the slice's scan shift and the power-cycle run |
| OpenSTA (`sta`) | flat timing across the hierarchy |
| KLayout | the GDS checks inside `signoff` |
| Python 3 | the own checks' drivers and the drop maps |
