# Malekula-MSC slice

`msc_slice` is one slice of a server processor's memory-side HBM cache controller. It takes 64-byte line requests from its mesh stop, resolves them in a four-way tag cache of 1 KB sector metadata, and serves each line from its HBM3E pseudo-channel pair or from main memory over the fabric. A steering unit sends a share of clean hits and fills to main memory so that neither source idles while the other saturates. The slice runs at 1.0 GHz in ASAP7, flat, with ten SRAM macros, and sustains one lookup and one line per cycle on a stream of read hits.

![Placed layout of 270e05c: write-buffer column, read-buffer bank columns around one channel whose data path region (framed) holds the selects, line registers and metadata half selects, and tag pairs along the north edge; read-lane regions (orange) and write-lane launch blocks (green) over their south pins](runs/placed.png)

![Routed layout of the repaired RTL (5a017fe) with fill: the same floorplan after the first part of its detailed route (iterations 0 to 15, 570 violations left)](runs/routed.png)

![Routed track use of the repaired RTL's first routing part: the highest share of M2 to M4 in each 5 um bin, white to red at 90%; macros show white](runs/route_map.png)

**Not signed off.** The RTL carries seven repairs made after layout, each with a test that fails before it ("Design review", section "Repairs after layout"): writes accepted during a flush were lost, a request that met another frame's uncorrectable tag entry got status 2 and could lose a write, the one-bit fabric epoch matched old responses again after two core resets, the flush neither counted nor replaced what its decoder found, a `SLICE` write re-labelled cached data, and a write hit took 7 cycles (the six of 87d0c69); and a tag entry lost after a sector change brought back an HBM word that named the old sector, so the frame's lines read, and a flush wrote back, another sector's data (DR-39, the replacement now writes the rewritten word to HBM). The layout runs named below, up to runs/29_second_route_stage.rst, are of the RTL with the first six repairs. A new flow run from synthesis took the repaired RTL through the first part of its detailed route (runs/28_repaired_rtl.rst). Its second routing stage did not converge in the time a run may take (721 to 333 markers in 11 iterations, most in the read buffer's slot registers at the north edge of the south band), so the flow was finished from the first part's database without the ECO stage, and the last full sign-off run is on that database: `SIGNOFF FAIL` with 22 checks passing, LVS failing on 59 shorts at the router's markers, structure failing on three allow entries that the epoch repair left stale (mended in 0e0f157), DRC on 42 judged markers in the same spots, setup at SS -98.1 ps and hold at FF -13.3 ps before any repair, 134 pins over the slew limit, IR 2.07%, and the bench, gate-level simulation, coverage, mutants, equivalence and clock checks passing, and routing open on 568 rule violations at the same markers (runs/29_second_route_stage.rst, runs/signoff.csv). Every miss stands in `signoff/pending` with its figure. A flow run from synthesis of the RTL with all seven repairs (9d78dfb) puts fixed decap cells over 30% of those spots' rows before global placement, which takes them from 13 to 15 signal pins per um2 to 8 to 11 after global routing with setup at -12.2 ps after the repair there, and gives the write lanes' launch cells their lane's masters back after each repair (write spread at global route 20.6 and 15.0 ps with placement estimates, against 46.4 and 53.1); its first routing part was at 955 violations after iteration 11, against 1,198 at the same iteration of the previous route, with the screened spots all but clean and most markers moved west along the same edge, over read lane 0 (runs/30_density_screen.rst). That route has no database yet, and no sign-off run is on the RTL with all seven repairs.

**RTL.** The RTL was frozen at 73dfc0f after the seventh timing pass (runs/16_timing_pass_seven.rst), and the seven repairs above are the only changes since. The layout figures marked 874ec36 below belong to the frozen RTL, whose route of 874ec36 is the only one that the router finished.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| line rate on read hits | 100% | 100% | bench `workload` on 9d78dfb |
| lookup rate on read hits | 100% | 100% | bench `workload` on 9d78dfb |
| tag-hit latency, pin to pin | at most 6 cycles | read hit 5, write hit 6 (7 before the repair) | bench `workload` on 9d78dfb |
| setup at SS, `core_clk`, after placement | WNS no worse than -50 ps | -0.4 ps on the repaired RTL; +1.4 ps on the frozen RTL with the read buffer's data path region (7645a39); -15.4 ps before it, -423 ps before setup repair at placement was added, -1770 ps at first; -77.3 ps after the tree and its repair, -52.4 ps with the trunk of e3796bc | runs/28_repaired_rtl.rst, runs/21_bus_plan_floorplans.rst, runs/22_clock_tree.rst |
| setup at SS, read clocks, after placement | WNS no worse than -50 ps | +147.8 ps and +185.4 ps | runs/18_placement_setup_repair.rst |
| hold at SS and FF | no violation | -13.3 ps at FF (139 endpoints in `func`, 152 in `shift`) and -3.2 ps at TT, on scan inputs, on the first routing part of the repaired RTL before any repair on extracted parasitics (missed); -23.0 ps at FF in `shift` on the clean route of 874ec36 | `signoff run` on 5289ef6, runs/29_second_route_stage.rst |
| utilization at the floorplan | 52% | 52.0%; 57.8% placed; 62.2% routed on the repaired RTL (cells, taps and macros over the core) | runs/17_pin_edges_and_compact_gates.rst, `make targets` on 5289ef6 |
| SLVT share | at most 35% of cells | 13.1% routed (16,153 of 123,449 cells) on the repaired RTL; 12.0% on 874ec36 | `make targets` on 5289ef6 |
| static IR drop per rail | at most 2.5% at the workload's power | 1.91% on VDD and 2.07% on VSS on the first routing part of the repaired RTL; 1.94% and 2.33% on 874ec36 | `signoff run` on 5289ef6 |
| scan chains | 32, at most 800 flops each | 32, longest 800, 24,706 flops, shifting correctly in the netlist of the repaired RTL's first routing part; the four epoch flops and the fabric port's registered reset kept off them | `make scan_sim` on 9432f62 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20; the survivors are listed | `signoff run --only mutants` on 9d78dfb |
| RTL coverage | 90% of lines and of branches | 99.5% of lines, 98.9% of branches | `signoff run --only coverage` on 9d78dfb |
| cells | about 48,000 planned | 111,391 placed on the repaired RTL, 110,451 on 7268ca0; the plan's size is corrected | runs/28_repaired_rtl.rst, flow run on 7268ca0 |
| `core_clk` skew and insertion | 80 ps, 350 ps | 105.2 ps and 397.6 ps at SS, 92.8 ps and 277.7 ps at FF, on the first routing part of the repaired RTL (skew missed at both, insertion at SS); 122.4 ps and 410.2 ps at SS on the clean route of 874ec36; the sign-off command's clock check, port registers included, passes | `make targets` on 5289ef6, runs/29_second_route_stage.rst |
| read-clock skew and insertion at the capture flops | 80 ps, 350 ps | 7.8 and 8.8 ps, 210.5 and 209.3 ps (lanes 0 and 1) at SS; 7.6 and 7.9 ps, 123.7 and 123.3 ps at FF; window margins +103.6 and +101.7 ps at SS; pin skew 159.8 and 192.4 ps at SS, 73.9 and 81.5 ps at FF against 80 (missed at SS: hold repair gives each bit its own delay cell), all on the first routing part of the repaired RTL | `make targets` on 5289ef6 |
| write-lane spread | at most 60 ps at each corner | 48.0 and 41.2 ps (lane 0, late and early), 60.5 and 53.5 ps (lane 1) at SS, lane 1 late missed; 22.5, 20.1, 24.1 and 22.8 ps at FF; on the first routing part of the repaired RTL, cause not yet read; 17.1 to 19.6 ps at SS on 874ec36 | `make targets` on 5289ef6 |
| global routing | no overflow | 0 on the repaired RTL, with setup at SS from -214.1 to -19.5 ps by the repair at global route (runs/28_repaired_rtl.rst); 0 after 13 extra iterations, the flow's stage on the tree of 874ec36 (floorplan of 270e05c); 0 after 4 on the tree of 6d0ee02 with the older reductions; 93 remained after 30 on 6c11556 | runs/25_route_of_the_launch_tree.rst, runs/24_route_of_the_data_path_floorplan.rst |
| detailed routing | no violation | the repaired RTL's route is not finished: 570 after its first part (iterations 0 to 15, 3 h 11 min), and its second stage went from 721 to 333 in 11 iterations and was stopped as not converging; the sign-off run on the first part finds the misses where the markers lie (59 LVS shorts, 42 judged DRC markers, 568 routing rule violations); 0 on 874ec36 after its two parts | runs/29_second_route_stage.rst, runs/26_route_continued.rst |
| setup at SS, routed | WNS no worse than 0 at sign-off | -98.1 ps on `core_clk` (186 endpoints, TNS -4.9 ns), -11.9 ps on `fab_req_data` outputs, +86.3 and +101.7 ps on `rd_fclk0` and `rd_fclk1`, on the first routing part of the repaired RTL before any repair on extracted parasitics (missed); -204.2 ps on the clean route of 874ec36 | `signoff run` on 5289ef6, runs/29_second_route_stage.rst |

The bench figures come from `signoff run signoff/msc_slice.toml --only lock,design,bench,mutants,coverage` on 9d78dfb, in which all twelve runs pass. The layout figures come from the project's own flow reports, with ideal clocks and estimated parasitics after placement and propagated clocks after the tree. Timing across the block is the sign-off command's own flat timing, since the block is one level.

## Status

Done: the specification (doc/), two Murphi models of the protocol and the lookup pipeline with their counterexamples, the RTL of every unit at full size, frozen at 73dfc0f and repaired at 87d0c69, a self-checking testbench and a Python reference model, constraints for the `func` and `shift` modes, and the flow through every stage to GDS, with a floorplan, pin plan, macro placement, read-lane regions and power grid designed from the data flow. Both macro rows stand against the north edge, which left the south half of the core free for the wide interfaces' east-west traffic (runs/09_routable_floorplan.rst), and each buffer SRAM's pin edge has 6 um without rows in front of its keep-out, which took the route's markers there from 5 to 8 per um2 to under 0.3 (runs/17_pin_edges_and_compact_gates.rst). Clock gates drive their registers directly and are split until their registers lie within 45 um, the register tree is delayed to the gated registers' latency, and each read lane's clock mux is buffered after the tree: `core_clk` skew fell from 295.6 to 168.6 ps routed at SS, and clock edges over 60 ps at TT from 4,949 pins to 86. Scan chains are stitched by location, ordered by clock net once the tree stands, and shift correctly in a netlist simulation of the routed database; every scan output has a buffer. The stages after detailed routing (fill, GDS, final reports, route map, target scripts, lane reports, netlist simulations) and the full sign-off run in both modes have been run on the first part of the route of 874ec36, where the read lanes meet their clock skew, insertion and window targets and the write lanes their spread, and the scan shift and four-state reset simulations pass (runs/25_route_of_the_launch_tree.rst). The route now converges: its second part carries the first part's database on to zero violations, and fill, GDS, final reports, target scripts, lane reports and the full sign-off run have been run on the clean route (runs/26_route_continued.rst).

Open:
- The repaired RTL's detailed route is not finished. Its first part left 570 violations (runs/28_repaired_rtl.rst), and the second stage went from 721 to 333 in 11 iterations, removing 1 to 7% an iteration, and was stopped as not converging (runs/29_second_route_stage.rst). 95% of the markers lie in three spots of the read buffer's slot registers at the north edge of the south band (x 60 to 72, 120 to 132 and 156 to 168 um, y 24 to 48 um), with 13 to 15 signal pins per um2 and up to 89 `ICGx5` gates in 288 um2. The flow now pads clock gates and clock-net buffers by one site in every legalization up to global route (6c675c2), which cost nothing at global route (setup -13.0 ps after repair, 0 overflow) but leaves the spots' pin density as it was. It has not been routed, and a lower placement density over the slot registers has not been tried.
- The last sign-off run is on the first part's database, so its routing, DRC and LVS misses are the router's unfinished markers, and its timing and slew are before any repair on extracted parasitics (the ECO stage was not run). `make scan_sim` (32 chains, longest 800) and `make xsim` (400 strobes known after release) pass on that database's netlist, and its lane reports give every window margin at least +101.7 ps (read) and +159.5 ps (write) at SS.
- The new paths of the repairs meet at SS on the extracted first routing part: the write hit's write-buffer read from the lookup result register by only +3.2 ps, the flush's hold on lookup issue by +23.0 ps, the flush's word compare by +105.8 ps and the four-bit epoch compare by +439.3 ps (runs/29_second_route_stage.rst).
- The ECO stage changed too much for a routed database of this density (2,947 nets on 874ec36, whose route did not converge). The slew repair (25% margin) and a setup repair by threshold swaps and sizing now run at global routing, and the lane matching after the tree's hold repairs, so that the ECO stage keeps to small changes. On the frozen RTL's placement this took setup at global route from -123.0 to -18.9 ps, and lane 0's spread from 93 to 50 ps (runs/27_repairs_before_routing.rst). Whether the margins cover the extracted wires is seen only after a route.
- Routing and DRC on 874ec36: 31 rule violations and 6 M5.W.3 markers, all on M5 on the clock trunk's double-width wires. With the tree stage's default M5 width on the trunk, the repaired RTL's first routing part shows no M5.W.3 marker in the 116 windows drawn; its 42 judged DRC markers lie in the router's marker spots.
- The `core_clk` tree misses skew (105.2 ps at SS, 92.8 ps at FF) and insertion at SS (397.6 ps) on the repaired RTL's first routing part, and 122.4 and 410.2 ps at SS on the route of 874ec36; the trunk read 74.4 and 363.8 ps with placement parasitics (runs/22_clock_tree.rst).
- Read pin skew misses 80 ps at SS (159.8 and 192.4 ps on the repaired RTL's first routing part, 197.7 and 178.4 ps on 874ec36), where the hold repairs give each lane bit its own delay cell. The lane matching after the tree found both lanes within its band and added no cell.
- Write-lane spread: lane 1's late spread is 60.5 ps at SS against 60 ps on the repaired RTL's first routing part (lane 0 48.0 ps), where 874ec36 gave under 20 ps. Lane 1's late arrivals run from 414.8 to 475.3 ps at SS, where those of 874ec36 began at 465.8 ps, so some pins became faster. The cause has not been read.
- Slew: 134 pins over the limit at SS on the repaired RTL's first routing part after the slew repair at global route, worst 0.411 ns in read lane 0 against 0.32 ns (1,460 on 874ec36).
- The sign-off allow list named `fab_rsp_hdr[12:10]` as unread after the epoch came to read them, which failed `structure` in the last sign-off run; 0e0f157 mends the list, and `signoff run --only structure` on 9432f62 passes with it (7 of 7 items).
- A double error in a tag entry cannot be located, so the frame tag as read decides ("Interface of the slice", "Metadata errors"). An entry that another frame's lookup meets first is dropped, and its own frame's changes held only in the tag cache are lost: its later requests get status 0 from its older HBM word, which names the frame's present sector, so its lines read older values of their own.
- The fabric must return each response within 15 core reset releases of its request, with the four-bit epoch; nothing in the slice checks this, and no bench run reaches the 16th release.
- The bench's twelve runs took 54 s in the sign-off run on 9d78dfb beside two placement runs (44 to 56 s in earlier sign-off runs), over the 40 s that the command advises for gate-level and mutant runs.
- The flow's own static IR estimate at placement sits near its 2.5% limit and moves with the placement: 1.38% on VDD and 2.13% on VSS for the repaired RTL, 2.96% on VDD for the frozen RTL's placement of 73dfc0f. The sign-off command's IR check passes on the routed database of 874ec36 at 2.33%.
- The design is about 2.3 times its planned size, mainly storage in flops (plan, "Units").
- The pipeline model holds the dropped way of an uncorrectable tag entry and the replacement's word write to HBM. It leaves out the rule for status 2, the flush's hold on lookups, the two loop passes of a replacement, the victim queue's room check and the bypass of frames in flight ("Protocol and pipeline models", section "Not checked"). The protocol model checks the fabric epoch with two and three values (`make model` on 8113725), not the slice's sixteen.

## Tools

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS counts. It also uses Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, rumur (Debian package, for `make model` only) and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, where it lies.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/msc_slice.toml --only lock,design,bench,mutants,coverage`, the flow through global placement and scan stitching with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies and the floorplan and scan targets in `flow/check_floorplan.py`), and `signoff run --early` on the placed database. On this machine it took 17 minutes on 2286c00 with eight threads for the flow, within the 20 minutes aimed at, 28 minutes on 70a7167 with four threads beside a routing run, 20 minutes on a4452d5 with three threads beside a detailed route, 24 minutes on 3a7122e, also with three threads beside a detailed route, 18 minutes on cc6fc6c with eight threads, 12 minutes on c1d555a with four threads beside a global route, about 15 minutes on 2d1d2a6 with four threads beside a global route, 14 minutes on eb29598 and 16 minutes on 6c11556, both with six threads beside global routing, 16 minutes on 6d0ee02 with four threads beside global routing, 22 minutes on 857a60a with two threads beside a 14-thread detailed route, 17 minutes on 46db373, also with two threads beside a 14-thread detailed route, 16 minutes on 444f0b2 with two threads beside an 8-thread detailed route, 23 minutes on 6370939 with two threads beside two layout runs and a sign-off run, 15 minutes on 9ecfadc with two threads beside a 12-thread detailed route, and 15 minutes on d378ef7 with eight threads. On 9e7b429 it failed: the scan outputs' new buffers had no supply connection after the stitch, which c1d555a mends.

Other targets: `make bench` (testbench runs), `make model` (Murphi models, outside CI), `make place` (flow through detailed placement and its reports), `make scan_sim` and `make xsim` (scan shift and four-state reset simulations of a netlist, `NETLIST_DB=` names the database), `make signoff` (every stage to GDS, the target scripts, both netlist simulations and the full `signoff run`), `make handoff` (GDS, LEF, netlist, SS and FF timing models, SPEF and SDC per mode in `build/handoff/`), `make lane_reports` (window margins, skew and spread of each lane at SS and FF), `make handoff_timing` (boundary paths timed with the models and flat), `make bus_plan` (bus bits against tracks at each floorplan cut). `build/` holds every product and is never committed.

## Documents

- doc/plan.rst: the specification, with its floorplan, clocking and derived budgets
- doc/interface.rst: ports, formats, registers, resets and what is seen where requests meet
- doc/microarchitecture.rst: units and the signals between them
- doc/models.rst: the Murphi models and their counterexamples
- doc/design_review.rst: review findings, fixes and the runs that cover them
- doc/constraints.rst, doc/flow.rst, doc/verification.rst
- runs/: the run table (runs/index.rst) and a record of each run that decided something
