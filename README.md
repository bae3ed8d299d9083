# Malekula-MSC slice

`msc_slice` is one slice of a server processor's memory-side HBM cache controller. It takes 64-byte line requests from its mesh stop, resolves them in a four-way tag cache of 1 KB sector metadata, and serves each line from its HBM3E pseudo-channel pair or from main memory over the fabric. A steering unit sends a share of clean hits and fills to main memory so that neither source idles while the other saturates. The slice runs at 1.0 GHz in ASAP7, flat, with ten SRAM macros, and sustains one lookup and one line per cycle on a stream of read hits.

![Routed layout of the RTL with all seven repairs (9d78dfb) after the first part of its detailed route, with fill: write-buffer and read-buffer SRAM columns, tag pairs along the north edge, read-lane regions (orange) and write-lane launch blocks (green) over their south pins](runs/routed.png)

**Not signed off.** The RTL carries seven repairs made after layout, each with a bench case that fails before it ("Design review", section "Repairs after layout"). The last full sign-off run, on the first routing part of that RTL (runs/31_screened_route.rst), gives `SIGNOFF FAIL`. The bench on RTL and netlists, coverage, mutants, equivalence, crossings, clocks, constraints, power and the grid and macro checks pass. The misses are the router's 375 unfinished markers (routing, DRC and 62 LVS shorts, most of them in one column at the south-east corner of read lane 1), setup at SS (-141.7 ps, 265 endpoints, before any repair on extracted parasitics, since the ECO stage was not run), hold at FF (-12.8 ps), 164 pins over the slew limit, static IR drop on VSS (2.67% against 2.5%), `core_clk` skew and insertion at SS, and read pin skew. Every miss stands in `signoff/pending` with its figure.

The markers at the south-east corner and the read pin skew have one cause. The hold buffers of the read lanes' port nets were kept out of the lane regions and stood on the regions' flanks, up to 50 um from their bits. The flow now lets them join their lane (4558db4), and a flow run with that change reads 33.3 and 20.5 ps of read pin skew at SS after the tree, against 109.0 and 100.4 ps before it (placement estimates). The density screen now covers the whole north edge of the south band, where the other markers lie. Neither change has been routed.

The RTL was frozen at 73dfc0f, and the seven repairs are the only changes since. Layout figures marked 874ec36 belong to the frozen RTL, whose route of 874ec36 is the only one that the router finished.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| line rate on read hits | 100% | 100% | bench `workload` on 9d78dfb |
| lookup rate on read hits | 100% | 100% | bench `workload` on 9d78dfb |
| tag-hit latency, pin to pin | at most 6 cycles | read hit 5, write hit 6 (7 before the repair) | bench `workload` on 9d78dfb |
| setup at SS, `core_clk`, after placement | WNS no worse than -50 ps | -0.4 ps on the repaired RTL; +1.4 ps on the frozen RTL with the read buffer's data path region (7645a39); -15.4 ps before it, -423 ps before setup repair at placement was added, -1770 ps at first; -77.3 ps after the tree and its repair, -52.4 ps with the trunk of e3796bc | runs/28_repaired_rtl.rst, runs/21_bus_plan_floorplans.rst, runs/22_clock_tree.rst |
| setup at SS, read clocks, after placement | WNS no worse than -50 ps | +147.8 ps and +185.4 ps | runs/18_placement_setup_repair.rst |
| hold at SS and FF | no violation | -12.8 ps at FF (61 endpoints in each mode) and -1.9 ps at TT, on scan inputs, on the first routing part of 9d78dfb before any repair on extracted parasitics (missed); -23.0 ps at FF in `shift` on the clean route of 874ec36 | `signoff run` on 8d5e126, runs/31_screened_route.rst |
| utilization at the floorplan | 52% | 52.0%; 57.8% placed; 62.3% routed on 9d78dfb (cells, taps and macros over the core) | runs/17_pin_edges_and_compact_gates.rst, `make targets` on c3eb06a |
| SLVT share | at most 35% of cells | 13.0% routed (16,057 of 123,956 cells) on 9d78dfb; 12.0% on 874ec36 | `make targets` on c3eb06a |
| static IR drop per rail | at most 2.5% at the workload's power | 2.12% on VDD and 2.67% on VSS on the first routing part of 9d78dfb (VSS missed, at the west end of the rows east of a read-buffer SRAM's pin room, the node that read 2.07% on 5a017fe); 1.94% and 2.33% on 874ec36 | `signoff run` on 8d5e126 |
| scan chains | 32, at most 800 flops each | 32, longest 800, 24,706 flops, shifting correctly in the netlist of the first routing part of 9d78dfb; the four epoch flops and the fabric port's registered reset kept off them | `make scan_sim` on c3eb06a |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20; the four survivors are listed | `signoff run` on 8d5e126 |
| RTL coverage | 90% of lines and of branches | 99.5% of lines, 98.9% of branches (on 9d78dfb; the check passes on 8d5e126) | `signoff run --only coverage` on 9d78dfb |
| cells | about 48,000 planned | 111,391 placed on the repaired RTL, 110,451 on 7268ca0; the plan's size is corrected | runs/28_repaired_rtl.rst, flow run on 7268ca0 |
| `core_clk` skew and insertion | 80 ps, 350 ps | 111.9 ps and 394.9 ps at SS (missed), 76.4 ps and 260.5 ps at FF, on the first routing part of 9d78dfb; 122.4 ps and 410.2 ps at SS on the clean route of 874ec36; the sign-off command's clock check, port registers included, passes | `make targets` on c3eb06a |
| read-clock skew and insertion at the capture flops | 80 ps, 350 ps | 8.4 and 7.7 ps, 221.4 and 200.0 ps (lanes 0 and 1) at SS; 8.3 and 7.9 ps, 129.7 and 118.8 ps at FF; window margins +88.5 and +83.0 ps at SS; pin skew 156.2 and 204.3 ps at SS, 71.9 and 93.8 ps at FF against 80 (missed, from the hold buffers outside the lane regions; 61.9 and 21.9 ps at SS in a trial at placement with them joined), all on the first routing part of 9d78dfb | `make targets` and `make lane_reports` on c3eb06a, runs/31_screened_route.rst |
| write-lane spread | at most 60 ps at each corner | 23.6 and 15.4 ps (lane 0, late and early), 16.8 and 13.7 ps (lane 1) at SS; 17.6, 11.9, 13.1 and 10.6 ps at FF; on the first routing part of 9d78dfb, with the launch cells given their masters back after each repair | `make targets` on c3eb06a |
| global routing | no overflow | 0 on 9d78dfb with the density screen after 10 extra iterations, setup at SS -12.2 ps after the repair at global route (runs/30_density_screen.rst); 0 on the frozen RTL's tree of 874ec36 | runs/30_density_screen.rst, runs/25_route_of_the_launch_tree.rst |
| detailed routing | no violation | the route of 9d78dfb is not finished: 375 after its first part (3 h 14 min), and its second stage was at 181 after 13 iterations when this was written; the sign-off run on the first part finds 365 routing rule violations, 24 judged DRC markers and 62 LVS shorts where the markers lie; 0 on 874ec36 after its two parts | runs/31_screened_route.rst, runs/26_route_continued.rst |
| setup at SS, routed | WNS no worse than 0 at sign-off | -141.7 ps on `core_clk` (265 endpoints, TNS -9.8 ns), -22.7 ps on `fab_req_data` outputs, +78.4 and +83.0 ps on `rd_fclk0` and `rd_fclk1`, on the first routing part of 9d78dfb before any repair on extracted parasitics (missed); -204.2 ps on the clean route of 874ec36 | `signoff run` on 8d5e126, runs/31_screened_route.rst |

The bench figures come from `signoff run signoff/msc_slice.toml --only lock,design,bench,mutants,coverage` on 9d78dfb and from the full sign-off run on 8d5e126, in both of which all twelve runs pass. The layout figures come from the project's own flow reports, with ideal clocks and estimated parasitics after placement and propagated clocks after the tree. Timing across the block is the sign-off command's own flat timing, since the block is one level.

## Status

Done: the specification (doc/), two Murphi models of the protocol and the lookup pipeline with their counterexamples, the RTL of every unit at full size, frozen at 73dfc0f and repaired at 87d0c69, a self-checking testbench and a Python reference model, constraints for the `func` and `shift` modes, and the flow through every stage to GDS, with a floorplan, pin plan, macro placement, read-lane regions and power grid designed from the data flow. Both macro rows stand against the north edge, which left the south half of the core free for the wide interfaces' east-west traffic (runs/09_routable_floorplan.rst), and each buffer SRAM's pin edge has 6 um without rows in front of its keep-out, which took the route's markers there from 5 to 8 per um2 to under 0.3 (runs/17_pin_edges_and_compact_gates.rst). Clock gates drive their registers directly and are split until their registers lie within 45 um, the register tree is delayed to the gated registers' latency, and each read lane's clock mux is buffered after the tree: `core_clk` skew fell from 295.6 to 168.6 ps routed at SS, and clock edges over 60 ps at TT from 4,949 pins to 86. Scan chains are stitched by location, ordered by clock net once the tree stands, and shift correctly in a netlist simulation of the routed database; every scan output has a buffer. The stages after detailed routing (fill, GDS, final reports, route map, target scripts, lane reports, netlist simulations) and the full sign-off run in both modes have been run on the first part of the route of 874ec36, where the read lanes meet their clock skew, insertion and window targets and the write lanes their spread, and the scan shift and four-state reset simulations pass (runs/25_route_of_the_launch_tree.rst). The route now converges: its second part carries the first part's database on to zero violations, and fill, GDS, final reports, target scripts, lane reports and the full sign-off run have been run on the clean route (runs/26_route_continued.rst).

Open:
- The route of the RTL with all seven repairs is not finished. With the density screen over three spots at the north edge of the south band, its first part left 375 markers (570 on 5a017fe): 137 in the gaps between the spots over read lane 0, and 236 at the south-east corner of read lane 1 (runs/31_screened_route.rst). Its second stage, from that database, went from 387 to 181 in 14 iterations and was still running when this was written.
- The markers at the south-east corner, 62 LVS shorts between read lane 1's port nets and the read pin skew (156.2 and 204.3 ps at SS) come from the hold buffers of the read lanes' port nets, which stood on the regions' flanks up to 50 um from their bits. 4558db4 lets them join their lane's region, and widens the density screen to the whole north edge of the band. A flow run of 4558db4 from synthesis reads 33.3 and 20.5 ps of read pin skew at SS after the tree (placement estimates), with 5.6 to 7.7 signal pins per um2 in the band's former gaps at global placement, against 9.2 to 11.5 (runs/31_screened_route.rst). It has not been routed.
- Setup at SS misses by 141.7 ps on the first routing part (265 endpoints), on paths from `hbm_cmd` channel 1's pattern select to write lane 1's launch flops, and hold at FF by 12.8 ps on scan inputs. No repair has run on extracted parasitics: the ECO stage routes its changes with the second stage's router, which has not converged on this RTL. 164 pins are over the slew limit at SS.
- Static IR drop on VSS is 2.67% against 2.5%, at the west end of the rows east of read-buffer bank 0's pin room (2.07% there on 5a017fe, with the same total power).
- The `core_clk` tree misses skew (111.9 ps) and insertion (394.9 ps) at SS and meets both at FF (76.4 and 260.5 ps). On the route of 874ec36 it read 122.4 and 410.2 ps at SS.
- On 874ec36, the only finished route, 31 routing rule violations and 6 M5.W.3 markers remained on the clock trunk's double-width wires. The repaired RTL's tree uses the default M5 width on the trunk, and its routes show no M5.W.3 marker in the windows drawn.
- A double error in a tag entry cannot be located, so the frame tag as read decides ("Interface of the slice", "Metadata errors"). An entry that another frame's lookup meets first is dropped, and its own frame's changes held only in the tag cache are lost. Its later requests read older values of their own lines from its HBM word.
- The fabric must return each response within 15 core reset releases of its request, with the four-bit epoch. Nothing in the slice checks this, and no bench run reaches the 16th release.
- A flush of the whole metadata range takes 3.7 ms with no frame in use and up to 0.20 s with every line dirty, by the estimate in "Interface of the slice", "Flush". The bench measures flushes of 32 to 320 lines only.
- The bench's twelve runs take 46 to 64 s in the sign-off runs beside layout runs, over the 40 s that the command advises for gate-level and mutant runs.
- The design is about 2.3 times its planned size, mainly storage in flops (plan, "Units").
- The pipeline model holds the dropped way of an uncorrectable tag entry and the replacement's word write to HBM. It leaves out the rule for status 2, the flush's hold on lookups, the two loop passes of a replacement, the victim queue's room check and the bypass of frames in flight ("Protocol and pipeline models", section "Not checked"). The protocol model checks the fabric epoch with two and three values, not the slice's sixteen.

## Tools

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS counts. It also uses Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, rumur (Debian package, for `make model` only) and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, where it lies.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/msc_slice.toml --only lock,design,bench,mutants,coverage`, the flow through global placement and scan stitching with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies and the floorplan and scan targets in `flow/check_floorplan.py`), and `signoff run --early` on the placed database. On this machine it takes 12 to 28 minutes, with two to eight threads for the flow, beside other layout runs; on 8d5e126 it took 15 minutes with two threads beside a 14-thread detailed route. On d0b3d27 it failed: the bench printed a figure line with more than one number, which 8d5e126 mends.

Other targets: `make bench` (testbench runs), `make model` (Murphi models, outside CI), `make place` (flow through detailed placement and its reports), `make scan_sim` and `make xsim` (scan shift and four-state reset simulations of a netlist, `NETLIST_DB=` names the database), `make signoff` (every stage to GDS, the target scripts, both netlist simulations and the full `signoff run`), `make handoff` (GDS, LEF, netlist, SS and FF timing models, SPEF and SDC per mode in `build/handoff/`), `make lane_reports` (window margins, skew and spread of each lane at SS and FF), `make handoff_timing` (boundary paths timed with the models and flat), `make bus_plan` (bus bits against tracks at each floorplan cut). `build/` holds every product and is never committed.

## Documents

- doc/plan.rst: the specification, with its floorplan, clocking and derived budgets
- doc/interface.rst: ports, formats, registers, resets and what is seen where requests meet
- doc/microarchitecture.rst: units and the signals between them
- doc/models.rst: the Murphi models and their counterexamples
- doc/design_review.rst: review findings, fixes and the runs that cover them
- doc/constraints.rst, doc/flow.rst, doc/verification.rst
- runs/: the run table (runs/index.rst) and a record of each run that decided something
