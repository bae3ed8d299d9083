source flow/platform.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_thread_count $::env(NUM_THREADS)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set report_dir $::env(REPORT_DIR)

source flow/route_layers.tcl

# REPAIR
# Slew and capacitance from the routed estimates. Timing is not repaired
# here: with global-routing parasitics the gated branches of the tree read up
# to 200 ps later than after the tree (runs/11_first_route.rst), so hold
# repair inserted buffers for misses that the placement estimate did not
# show, and took 55 minutes. Setup and hold are repaired on the routed and
# extracted database instead, in the ECO stage. Moved and new cells are
# routed again incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
# Case analysis holds the test inputs, so repair sees no edge on their nets.
# Both are lifted here, as after the tree: on 2d08cc1 the clock muxes'
# selects and the forwarding gates' test enables read 1.5 ns at sign-off, and
# 1,623 test-enable pins were over 320 ps, most by under 10%, so the repair
# also keeps a 10% slew margin against the extracted wires.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# Buffers beside a read-lane region may have to travel over 100 rows to a
# free site, as after the tree's repair.
detailed_placement -max_displacement {2000 600}
global_connect
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUT_DB)
