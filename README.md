# Malekula-MSC slice

`msc_slice` is one slice of a server processor's memory-side HBM cache controller. It takes 64-byte line requests from its mesh stop, resolves them in a four-way tag cache of 1 KB sector metadata, and serves each line from its HBM3E pseudo-channel pair or from main memory over the fabric. A steering unit sends a share of clean hits and fills to main memory so that neither source idles while the other saturates. The slice runs at 1.0 GHz in ASAP7, flat, with ten SRAM macros, and sustains one lookup and one line per cycle on a stream of read hits.

![Placed layout of 270e05c: write-buffer column, read-buffer bank columns around one channel whose data path region (framed) holds the selects, line registers and metadata half selects, and tag pairs along the north edge; read-lane regions (orange) and write-lane launch blocks (green) over their south pins](runs/placed.png)

![Routed layout of fcc6c10 with fill: the same floorplan after a detailed route bounded to three iterations](runs/routed.png)

**Not signed off.** The block has been taken through every stage to GDS twice, and the full sign-off run has been made on each in both modes at every corner; the figures of the latest, on the routed database of 2d08cc1, are in runs/signoff.csv, which `signoff run signoff/msc_slice.toml --record` writes. That route was bounded to three iterations, which left 47,257 violations, so it fails the sign-off command's routing, LVS and DRC checks, and its extracted timing includes the route's shorts and detours (runs/17_pin_edges_and_compact_gates.rst). The frozen RTL's route on the data path floorplan now runs to the router's own bound and converges, but has not finished (runs/24_route_of_the_data_path_floorplan.rst). That run ended `SIGNOFF FAIL`: 21 checks pass, among them bench, coverage, mutants, equiv, rtl, crossings, power (117.5 mW), IR (2.45%), placement, macros, grid and the constraint checks; routing, DRC, LVS, slack, clocks and electrical stand open, and gatesim failed in one run of its bench (`reset_core`, seeds 1 and 3). The cause of that failure is a scan chain through the fabric port's registered reset, which the flow has kept off the chains since 22bca64. Every miss stands in `signoff/pending` with its figure.

**RTL freeze.** The RTL is frozen at 73dfc0f, after the seventh timing pass (runs/16_timing_pass_seven.rst). The worst setup paths that remain are set by distance rather than logic depth: on the routed database of 2d08cc1 the worst runs through nine wire buffers, and on the placement of 7268ca0 the worst crosses the core from `miss_ctl` to `csr` through six. From here on, an RTL change names in its commit the report, review finding or failing test that calls for it.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| line rate on read hits | 100% | 100% | bench `workload` on 3a7122e (CI) |
| lookup rate on read hits | 100% | 100% | bench `workload` on 3a7122e (CI) |
| tag-hit latency, pin to pin | at most 6 cycles | 5 | bench `workload` on 3a7122e (CI) |
| setup at SS, `core_clk`, after placement | WNS no worse than -50 ps | +1.4 ps on the frozen RTL with the read buffer's data path region (7645a39); -15.4 ps before it, -423 ps before setup repair at placement was added, -1770 ps at first; -77.3 ps after the tree and its repair, -52.4 ps with the trunk of e3796bc | runs/21_bus_plan_floorplans.rst, runs/22_clock_tree.rst |
| setup at SS, read clocks, after placement | WNS no worse than -50 ps | +147.8 ps and +185.4 ps | runs/18_placement_setup_repair.rst |
| hold at SS and FF | no violation | -58 ps at SS and -72 ps at FF (624 endpoints) in `func`, -625 ps at SS in `shift`, at read lane 0's capture flops and on `core_clk`, extracted from the route of 2d08cc1, which is not clean; no hold repair after the tree's (missed) | `signoff run` on 2d08cc1 |
| utilization at the floorplan | 52% | 52.0%; 57.8% placed; 61.5% routed (cells, taps and macros over the core) | runs/17_pin_edges_and_compact_gates.rst, `make targets` on 2d08cc1 |
| SLVT share | at most 35% of cells | 13.4% routed (16,071 of 120,167 cells) | `make targets` on 2d08cc1 |
| static IR drop per rail | at most 2.5% at the workload's power | 2.45% (17.2 mV) on the routed database of 2d08cc1 at 117.5 mW; the flow's placed estimate reads 1.56% and 2.37% on 7645a39 | `signoff run` on 2d08cc1, runs/21_bus_plan_floorplans.rst |
| scan chains | 32, at most 800 flops each | 32, longest 799; the fabric epoch flop and its registered reset kept off them (since 70a7167 and 22bca64) | `make scan_sim` on 2d08cc1, flow run on 7268ca0 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20; the survivors are listed | `signoff run --only mutants` on 3a7122e (CI) |
| RTL coverage | 90% of lines and of branches | 99.5% of lines, 98.9% of branches | `signoff run --only coverage` on 3a7122e (CI) |
| cells | about 48,000 planned | 110,451 placed on 7268ca0; the plan's size is corrected | flow run on 7268ca0 |
| `core_clk` skew and insertion | 80 ps, 350 ps | 168.6 ps and 487.7 ps at SS, 138.6 ps and 333.9 ps at FF, routed (missed at SS); with the trunk, after the tree with placement parasitics, 74.4 ps and 363.8 ps at SS, 57.3 ps and 243.6 ps at FF (insertion missed at SS, not routed) | `make targets` on 2d08cc1, runs/22_clock_tree.rst |
| read-clock skew and insertion at the capture flops | 80 ps, 350 ps | lane 1: 31.3 ps and 247.8 ps at SS, 31.8 ps and 155.2 ps at FF; lane 0: 130.5 ps and 358.5 ps at SS, 116.0 ps and 247.0 ps at FF, in a region that holds 2.68 route markers per um2 (missed); capture-window margins -57.6 and +54.1 ps at SS, +44.9 and +137.4 ps at FF (hold) | `make targets` on 2d08cc1, runs/17_pin_edges_and_compact_gates.rst |
| write-lane spread | at most 60 ps at each corner | 102.2 and 91.6 ps (lane 0, late and early), 108.5 and 93.8 ps (lane 1) at SS; 82.1, 60.7, 69.3 and 58.9 ps at FF, routed (missed) | `make targets` on 2d08cc1 |
| global routing | no overflow | 0 after 4 extra iterations, the flow's stage on the tree of 6d0ee02 (floorplan of 270e05c); 0 after 12 with the reductions of 8bc2e41; 0 after 3 on the placement of 270e05c, where 93 remained after 30 on 6c11556 and 133 on 7645a39 | runs/24_route_of_the_data_path_floorplan.rst, runs/21_bus_plan_floorplans.rst |
| detailed routing | no violation | 656 after 12 of the router's 64 iterations on 8bc2e41 (127,574 after the first, 9,987 after the fourth), still running when this was written; 54,284 after three on 6d0ee02, stopped as not converging (missed) | runs/24_route_of_the_data_path_floorplan.rst |
| setup at SS, routed | WNS no worse than 0 at sign-off | -348 ps on `core_clk`, +100 ps on `rd_fclk0`, +233 ps on `rd_fclk1`, extracted from the route of 2d08cc1, which is not clean (missed) | `signoff run` on 2d08cc1 |

The bench figures come from `signoff run signoff/msc_slice.toml --only lock,design,bench`, in which all twelve runs pass. The layout figures come from the project's own flow reports, with ideal clocks and estimated parasitics after placement and propagated clocks after the tree. Timing across the block is the sign-off command's own flat timing, since the block is one level.

## Status

Done: the specification (doc/), two Murphi models of the protocol and the lookup pipeline with their counterexamples, the RTL of every unit at full size, frozen at 73dfc0f, a self-checking testbench and a Python reference model, constraints for the `func` and `shift` modes, and the flow through every stage to GDS, with a floorplan, pin plan, macro placement, read-lane regions and power grid designed from the data flow. Both macro rows stand against the north edge, which left the south half of the core free for the wide interfaces' east-west traffic (runs/09_routable_floorplan.rst), and each buffer SRAM's pin edge has 6 um without rows in front of its keep-out, which took the route's markers there from 5 to 8 per um2 to under 0.3 (runs/17_pin_edges_and_compact_gates.rst). Clock gates drive their registers directly and are split until their registers lie within 45 um, the register tree is delayed to the gated registers' latency, and each read lane's clock mux is buffered after the tree: `core_clk` skew fell from 295.6 to 168.6 ps routed at SS, and clock edges over 60 ps at TT from 4,949 pins to 86. Scan chains are stitched by location, ordered by clock net once the tree stands, and shift correctly in a netlist simulation of the routed database; every scan output has a buffer. The stages after detailed routing (fill, GDS, final reports, target scripts, netlist simulations) and the full sign-off run in both modes have been run on the routed database of 2d08cc1 (runs/17_pin_edges_and_compact_gates.rst).

Open:
- The frozen RTL has no clean route yet. Global routing now converges: the read buffer's data path region also holds the metadata half selects and the cells between its two cones (270e05c), and 30 extra iterations on the placement, which had left 93 overflowing edges on 6c11556, end at zero after three; the flow's stage on the tree reaches zero after four (runs/21_bus_plan_floorplans.rst). The detailed route of that tree (6d0ee02) stalled at 54,284 violations after its third iteration (162,268 and 61,220 before), a fifth of them where the wide buses leave the read buffer's channel, and was stopped (runs/24_route_of_the_data_path_floorplan.rst). Global routing now keeps more of M2 to M4 free (8bc2e41) and still converges on that tree, after 12 extra iterations. That route converges: 37,805 violations after its third iteration, 9,987 after its fourth and 656 after its twelfth, losing about a fifth of what is left each iteration, and it had not finished when this was written. The ECO stage, the final reports and the sign-off run therefore wait for the route.
- Setup on `core_clk` meets its placement target since placement repairs setup (-15.4 ps), but misses after the tree's repair (-113.8 ps, worst at the write lane's outputs) and by -348 ps extracted from the unclean route of 2d08cc1. The worst routed paths are long wires: the read buffer's `half_select_q` through nine wire buffers to `fab_req_data`, and `miss_ctl` to `csr` across the core. Timing-driven placement gave -27.1 ps placed and a static drop of 2.50% on VDD, so it stays off (runs/18_placement_setup_repair.rst).
- The ECO stage has never run, because its own route would start on every violation that the main route leaves. Hold is repaired after the tree in `func` and, since 6d0ee02, in `shift`; each read lane's clock mux now takes its scan input from the trunk, so the lanes' shift clock lands 18 and 24 ps after the mean of the `core_clk` registers at SS with placement parasitics, where it was about 240 ps late and hold in `shift` read -625 ps at read lane 0's capture flops on the route of 2d08cc1.
- The `core_clk` tree misses skew (168.6 ps at SS routed) and insertion at SS (487.7 ps); registers on port paths spread 98 ps from their mean against 50 ps. Read lane 0 misses its capture skew (130.5 ps) and insertion (358.5 ps) in a region with 2.68 route markers per um2, where lane 1 passes both.
- Slew: the test inputs' nets are held by case analysis, so no repair saw the read-lane clock muxes' selects (1.5 ns) or some test enables. The global-routing repair of 7268ca0 lifts that case analysis and keeps a 10% margin; the run of 7268ca0 with it, with the fabric port's registered reset off the chains and the frozen RTL, was stopped in global routing, unconverged after 48 extra iterations (27 for the RTL of 8f6d705), and that of 2d1d2a6 after 66, so neither change has been judged by the sign-off command.
- The write lanes' spread misses 60 ps at SS (up to 108.5 ps) and at FF on three of four edges. With the launch structure of `flow/launch.tcl` a trial on the repaired tree with placement parasitics reads at most 17.1 ps at SS and 12.3 ps at FF, not yet routed (run record "Write-lane spread").
- The flow's own static IR estimate at placement sits near its 2.5% limit and moves with the placement: on the frozen RTL it read 2.96% on VDD for the placement of 73dfc0f, where `make place` stops, and 2.33% on VSS for that of 7268ca0. The sign-off command's IR check passes on the routed database of 2d08cc1 at 2.45%.
- The design is about 2.3 times its planned size, mainly storage in flops (plan, "Units").

## Tools

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS counts. It also uses Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, rumur (Debian package, for `make model` only) and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, where it lies.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/msc_slice.toml --only lock,design,bench,mutants,coverage`, the flow through global placement and scan stitching with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies and the floorplan and scan targets in `flow/check_floorplan.py`), and `signoff run --early` on the placed database. On this machine it took 17 minutes on 2286c00 with eight threads for the flow, within the 20 minutes aimed at, 28 minutes on 70a7167 with four threads beside a routing run, 20 minutes on a4452d5 with three threads beside a detailed route, 24 minutes on 3a7122e, also with three threads beside a detailed route, 18 minutes on cc6fc6c with eight threads, 12 minutes on c1d555a with four threads beside a global route, about 15 minutes on 2d1d2a6 with four threads beside a global route, 14 minutes on eb29598 and 16 minutes on 6c11556, both with six threads beside global routing, 16 minutes on 6d0ee02 with four threads beside global routing, and 22 minutes on 857a60a with two threads beside a 14-thread detailed route. On 9e7b429 it failed: the scan outputs' new buffers had no supply connection after the stitch, which c1d555a mends.

Other targets: `make bench` (testbench runs), `make model` (Murphi models, outside CI), `make place` (flow through detailed placement and its reports), `make scan_sim` and `make xsim` (scan shift and four-state reset simulations of a netlist, `NETLIST_DB=` names the database), `make signoff` (every stage to GDS, the target scripts, both netlist simulations and the full `signoff run`), `make handoff` (GDS, LEF, netlist, SS and FF timing models, SPEF and SDC per mode in `build/handoff/`), `make lane_reports` (window margins, skew and spread of each lane at SS and FF), `make handoff_timing` (boundary paths timed with the models and flat), `make bus_plan` (bus bits against tracks at each floorplan cut). `build/` holds every product and is never committed.

## Documents

- doc/plan.rst: the specification, with its floorplan, clocking and derived budgets
- doc/interface.rst: ports, formats, registers, resets and what is seen where requests meet
- doc/microarchitecture.rst: units and the signals between them
- doc/models.rst: the Murphi models and their counterexamples
- doc/design_review.rst: review findings, fixes and the runs that cover them
- doc/constraints.rst, doc/flow.rst, doc/verification.rst
- runs/: the run table (runs/index.rst) and a record of each run that decided something
