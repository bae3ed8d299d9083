# Malekula-MSC slice

`msc_slice` is one slice of a server processor's memory-side HBM cache controller. It takes 64-byte line requests from its mesh stop, resolves them in a four-way tag cache of 1 KB sector metadata, and serves each line from its HBM3E pseudo-channel pair or from main memory over the fabric. A steering unit sends a share of clean hits and fills to main memory so that neither source idles while the other saturates. The slice runs at 1.0 GHz in ASAP7, flat, with ten SRAM macros, and sustains one lookup and one line per cycle on a stream of read hits.

![Placed layout: write-buffer column, read-buffer bank columns around one channel and tag pairs along the north edge; read-lane regions (orange) and write-lane launch blocks (green) over their south pins](runs/placed.png)

![Routed layout of fcc6c10 with fill: the same floorplan after a detailed route bounded to three iterations](runs/routed.png)

**Not signed off.** The block has been taken through every stage to GDS, and the full sign-off run has been made on it in both modes at every corner; its figures are in runs/signoff.csv, which `signoff run signoff/msc_slice.toml --record` writes. Detailed routing does not converge yet. It is bounded to three iterations, which leave 52,025 violations, a third of them beside the pin edges of the write buffer's SRAM column and the read buffer's west column, so the routed database fails the sign-off command's routing, LVS and DRC checks, and its extracted timing includes the route's shorts and detours (runs/15_gate_trees_and_density.rst). That run ended `SIGNOFF FAIL`: 21 checks pass, among them bench, coverage, mutants, gatesim, equiv, rtl, crossings, power, placement, macros, grid and the constraint checks, and routing, DRC, LVS, slack, clocks and electrical fail. Its IR check stopped on a stale bump map, which has been regenerated and judged again in a run of its own: 1.97% on VDD and 2.10% on VSS at the workload's 110.7 mW, within 2.5%. Every miss stands in `signoff/pending` with its figure. The RTL is not frozen, because setup on `core_clk` still misses and the route is not clean.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| line rate on read hits | 100% | 100% | bench `workload` on 3a7122e (CI) |
| lookup rate on read hits | 100% | 100% | bench `workload` on 3a7122e (CI) |
| tag-hit latency, pin to pin | at most 6 cycles | 5 | bench `workload` on 3a7122e (CI) |
| setup at SS, `core_clk`, after placement | WNS no worse than -50 ps | -214 ps after six RTL timing passes on 8f6d705, -1770 ps at first (missed); -124 ps after the tree and its repair on 00dd767 | runs/13_timing_pass_six.rst, runs/11_first_route.rst |
| setup at SS, read clocks, after placement | WNS no worse than -50 ps | +137 ps and +163 ps | runs/13_timing_pass_six.rst, flow run on 8f6d705 |
| hold at SS and FF | no violation | -171 ps on `core_clk`, -501 ps on `rd_fclk0` and -14 ps on `rd_fclk1` at SS, extracted from the route of fcc6c10, which is not clean; no hold repair after the tree's (missed) | runs/15_gate_trees_and_density.rst |
| utilization at the floorplan | 52% | 52.0%; 57.9% placed; 60.5% routed (cells, taps and macros over the core) | runs/10_timing_pass_four.rst, `make targets` on fcc6c10 |
| SLVT share | at most 35% of cells | 13.5% routed (16,008 of 118,870 cells) | `make targets` on fcc6c10 |
| static IR drop per rail | at most 2.5% at the workload's power | 1.97% VDD, 2.10% VSS on the routed database at 110.7 mW, both worst beside the read buffer's east column at x = 166 um | `signoff run --only ir` on fcc6c10 with the regenerated bump map |
| scan chains | 32, at most 800 flops each | 32, longest 799; the fabric epoch flop kept off them since 70a7167 | runs/13_timing_pass_six.rst, placement of 8f6d705 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20; the survivors are listed | `signoff run --only mutants` on 3a7122e (CI) |
| RTL coverage | 90% of lines and of branches | 99.5% of lines, 98.9% of branches | `signoff run --only coverage` on 3a7122e (CI) |
| cells | about 48,000 planned | 111,313 placed; the plan's size is corrected | runs/10_timing_pass_four.rst, flow run on 5afbb24 |
| `core_clk` skew and insertion | 80 ps, 350 ps | 296 ps and 687 ps at SS, 227 ps and 469 ps at FF, routed (missed) | `make targets` on fcc6c10, runs/15_gate_trees_and_density.rst |
| read-clock skew and insertion at the capture flops | 80 ps, 350 ps | lane 1: 33 ps and 326 ps at SS, 34 ps and 182 ps at FF; lane 0: 107 ps and 826 ps at SS, 98 ps and 457 ps at FF, behind a clock mux that drives a 246.5 um net (missed); capture-window margins -500.6 and -14.4 ps at SS, -151.3 and +119.2 ps at FF (hold) | `make targets` on fcc6c10, runs/15_gate_trees_and_density.rst |
| write-lane spread | at most 60 ps at each corner | 96.7 and 64.2 ps (lane 0, late and early), 115.5 and 98.6 ps (lane 1) at SS; 70.0 and 68.2 ps late at FF, routed (missed) | `make targets` on fcc6c10 |
| global routing | no overflow | 0 after 23 extra iterations at a placement density of 0.60 (fcc6c10) | runs/15_gate_trees_and_density.rst |
| detailed routing | no violation | 52,025 after three iterations, the route's bound (missed) | runs/15_gate_trees_and_density.rst |
| setup at SS, routed | WNS no worse than 0 at sign-off | -340 ps on `core_clk`, -8.9 ps on `rd_fclk0`, +208 ps on `rd_fclk1`, extracted from the route of fcc6c10, which is not clean (missed) | runs/15_gate_trees_and_density.rst |

The bench figures come from `signoff run signoff/msc_slice.toml --only lock,design,bench`, in which all twelve runs pass. The layout figures come from the project's own flow reports, with ideal clocks and estimated parasitics after placement and propagated clocks after the tree. Timing across the block is the sign-off command's own flat timing, since the block is one level.

## Status

Done: the specification (doc/), two Murphi models of the protocol and the lookup pipeline with their counterexamples, the RTL of every unit at full size, a self-checking testbench and a Python reference model, constraints for the `func` and `shift` modes, and the flow through global routing, with a floorplan, pin plan, macro placement, read-lane regions and power grid designed from the data flow. Both macro rows stand against the north edge, which left the south half of the core free for the wide interfaces' east-west traffic (runs/09_routable_floorplan.rst). The clock trees carry no non-default rule, and global routing converges with layered reserves. An ECO stage that repairs setup and hold on the routed and extracted database is written but has not run (runs/11_first_route.rst). Scan chains are stitched by location, ordered by clock net once the tree stands, and shift correctly in a netlist simulation. The sign-off command's netlist checks (`gatesim`, `equiv`, `rtl`, `structure`, `crossings`) pass on the tree's database of 00dd767, and `size`, `placement`, `macros` and `grid` on that of 5afbb24. The stages after detailed routing (fill, GDS, final reports, target scripts, netlist simulations) have been run on the routed database of fcc6c10, and the full sign-off run in both modes on its GDS; the scan shift through all 32 chains and the four-state reset simulation pass on its netlist (runs/15_gate_trees_and_density.rst). Clock gates of at most 24 registers drive them directly, with no tree of their own, which took 4,166 tree buffers out of the flop arrays on the placement of 982e965.

Open:
- Detailed routing does not converge. Bounded to three iterations it leaves 52,025 violations; a third lie in two strips beside the SRAM pin edges of the write buffer's column and the read buffer's west column, where global routing also overflowed first (runs/15_gate_trees_and_density.rst). The next floorplan has to give those pin edges room, or turn the columns, and the next route should be judged on the marker map after the second iteration. The placement at density 0.65 with the gates changed routed globally in 14 extra iterations with better timing (-166 ps, hold -55 ps) and has not been through detailed routing.
- The ECO stage has never run, because its own route would start on every violation that the main route leaves. Hold is repaired only after the tree.
- Setup on `core_clk` misses by 214 ps after placement on 8f6d705 (runs/13_timing_pass_six.rst), and reads -340 ps extracted from the unclean route of fcc6c10. The 25 `core_clk` scan chains have room for about 40 more flops.
- Read lane 0's clock mux (an `AO22x1`) drives its tree roots over a net that the route took 246.5 um long, with a 945 ps edge: lane 0 misses its clock insertion and skew targets and its capture-window hold by 500.6 ps at SS. The mux needs a clock buffer at its output.
- The `core_clk` tree misses its skew and insertion targets (296 and 687 ps at SS routed). The tree builder does not count the delay of a clock gate that drives its registers directly, and such gates leave 4,949 clock pins with edges of up to 201.7 ps at TT, against the specification's 60 ps: they need smaller groups, or a leaf buffer where a group is spread.
- The write lanes' spread misses 60 ps at SS (up to 115.5 ps) and at FF on the late edge.
- The design is about 2.3 times its planned size, mainly storage in flops (plan, "Units").

## Tools

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS counts. It also uses Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, rumur (Debian package, for `make model` only) and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, where it lies.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/msc_slice.toml --only lock,design,bench,mutants,coverage`, the flow through global placement and scan stitching with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies and the floorplan and scan targets in `flow/check_floorplan.py`), and `signoff run --early` on the placed database. On this machine it took 17 minutes on 2286c00 with eight threads for the flow, within the 20 minutes aimed at, 28 minutes on 70a7167 with four threads beside a routing run, 20 minutes on a4452d5 with three threads beside a detailed route, 24 minutes on 3a7122e, also with three threads beside a detailed route, and 18 minutes on cc6fc6c with eight threads.

Other targets: `make bench` (testbench runs), `make model` (Murphi models, outside CI), `make place` (flow through detailed placement and its reports), `make scan_sim` and `make xsim` (scan shift and four-state reset simulations of a netlist, `NETLIST_DB=` names the database), `make signoff` (every stage to GDS, the target scripts, both netlist simulations and the full `signoff run`), `make handoff` (GDS, LEF, netlist, SS and FF timing models, SPEF and SDC per mode in `build/handoff/`). `build/` holds every product and is never committed.

## Documents

- doc/plan.rst: the specification, with its floorplan, clocking and derived budgets
- doc/interface.rst: ports, formats, registers, resets and what is seen where requests meet
- doc/microarchitecture.rst: units and the signals between them
- doc/models.rst: the Murphi models and their counterexamples
- doc/design_review.rst: review findings, fixes and the runs that cover them
- doc/constraints.rst, doc/flow.rst, doc/verification.rst
- runs/: the run table (runs/index.rst) and a record of each run that decided something
