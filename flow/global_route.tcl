source flow/platform.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_thread_count $::env(NUM_THREADS)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set report_dir $::env(REPORT_DIR)

# LAYERS
# M1 holds the cell pins and rails, M8 and M9 carry only power. Clocks stay
# on M4 and above, where the wires are wider.
set_routing_layers -signal M2-M7 -clock M4-M7
# The kit's 0.25 reserve still overflowed after 50 extra iterations on this
# design. At 0.15 the route converged in 27, with M2 to M4 about half used.
set_global_routing_layer_adjustment M2-M7 0.15

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# Slew and capacitance from the routed estimates, then hold once more with
# the wires as routed. Moved and new cells are routed again incrementally.
global_route -start_incremental
repair_design
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 30
set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
# Hold cells beside a read-lane region may have to travel over 100 rows to
# a free site, as after the tree's repair.
detailed_placement -max_displacement {2000 600}
global_connect
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUT_DB)
