source flow/platform.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_thread_count $::env(NUM_THREADS)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set report_dir $::env(REPORT_DIR)

source flow/route_layers.tcl

# GLOBAL ROUTE
# The route must converge: without -allow_congestion the stage stops on any
# overflow left after the extra iterations.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUT_DB)
