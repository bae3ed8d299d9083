source flow/platform.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_thread_count $::env(NUM_THREADS)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# READ LANES
# The lanes' data paths are matched after both hold repairs, before
# routing, so that the ECO stage only tops them up. The hold repair in
# shift gives each lane bit the delay that its own shift hold needed, and
# on the route of 874ec36 the ECO's 540 matching cells were part of the
# 2,947 changed nets whose route did not converge.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
source flow/lane_match.tcl
set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

global_connect
write_db $::env(OUT_DB)
