# Ouistreham-PBW

Ouistreham-PBW is the parameter-buffer writer of a tile-based mobile GPU. It takes one binned primitive a cycle from the front end, encodes a strip-continue, swap or restart code for every bin that the primitive covers, and writes a control list for each of the 512 screen bins into memory over a 128-bit AXI4 write master. It is built in ASAP7 at 850 MHz as eight placements of one hardened slice (`pbw_slice`, 64 bins and eight register-file macros each) beside a spine (`pbw_top`) that broadcasts primitives, hands out block pointers and merges the slices' bursts. The slices sit on a switched rail (`VDD_PB`) and the spine on the GPU rail (`VDD`).

![Routed slice, run slice_route_first](doc/images/pbw_slice_routed.png)

The picture shows the routed slice of run `slice_route_first` (103.68 um square): the eight register files in two groups along the bottom edge with their pin channels, and the ports on the top edge, which faces the spine.

The design is not signed off. Both levels are placed at full size. The slice is also routed and has had one whole sign-off run, whose misses stand in `signoff/pending`. The top's clock tree, routing, GDS and sign-off run are the next work.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, slice | 1.176 ns | setup WNS +196 ps after detailed placement, ideal clock | `slice_place_third` |
| core clock at SS, slice, signed-off timing | 1.176 ns | setup +143 ps, hold +5.6 ps over all modes and corners, routed and extracted | `slice_signoff_first` |
| core clock at SS, top | 1.176 ns | setup WNS -29 ps, TNS -340 ps after detailed placement (worst path `axi_awready` into the AW register) | `top_place_second` |
| SLVT share | at most 28% | 13.1% in the slice | `slice_place_third` |
| slice utilization | 53% | 52.0% | `slice_place_third` |
| channels between slices | at most 10 um | 6.048 um | `top_floorplan_views` |
| placed instances | about 22,000 a slice, 190,000 in all | 22,205 a slice without taps, 19,932 in the spine, about 197,600 in all | `slice_place_third`, `top_place_second` |
| W beats in the peak workload | at least 95% | 100% | bench `test=workload` |
| slice encode rate | at least 98% | 100% | bench `test=encode_rate` |
| close latency | at most 14 cycles | 12 cycles on all eight slices | bench `test=latency` |
| static IR drop, slice share | 0.6% at the workload's power | 0.86% on VDD, 0.64% on VSS at 59.2 mW (missed) | `slice_signoff_first` |
| static IR drop, top share | 1.8% | not measured yet | |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF FAIL, 23 checks passed (drc, lvs, routing, slack, equiv, gatesim, mutants, coverage among them), failed structure, crossings, electrical, ir, record; top: not run | `slice_signoff_first` |

The bench figures come from `signoff run signoff/pbw_top.toml --only lock,design,bench` on the current RTL. Figures that rest on the register files' typical-only model, and the IR estimate, are estimates.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, integration notes and the design review (reStructuredText) |
| `rtl/` | Verilog: `slice/` the slice, `spine/` the spine and `pbw_top`, `lib/` the synchronizer, clock-gate and clamp wrappers |
| `models/` | simulation models of the two register-file macros with their real pins |
| `tb/` | the reference model and the self-checking top-level testbench |
| `constraints/` | SDC of each level, one file that reads the mode from `SIGNOFF_MODE` |
| `flow/` | OpenROAD-flow-scripts configurations and Tcl hooks of each level, and the shared scan scripts |
| `scripts/` | the project's own checks, such as the floorplan and scan check |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, side by side:

- the bench and the mutants at both levels (`signoff run --only lock,design,bench,mutants`),
- the slice's flow through detailed placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, then `scripts/check_floorplan.tcl` and `signoff run --early` on the placed slice,
- the top's synthesis and `signoff run --early` on its netlist.

Other targets: `make bench`, `make slice-place`, `make slice-views`, `make top-place`, `make early` and `make signoff` (the whole sign-off of both levels, which takes hours).

`build/` holds everything that is built. Make it a link to a folder outside the checkout if you want results to survive a new checkout.

## Tools

| tool | use |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys | synthesis, floorplan, placement and later stages |
| ASAP7 platform of OpenROAD-flow-scripts | cells, register files, technology |
| Verilator | the bench, through `signoff` |
| KLayout | layout pictures and later the GDS checks |
