source flow/platform.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_thread_count $::env(NUM_THREADS)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# HOLD IN SHIFT
# The tree's repair (cts_repair.tcl) times func only. The registers of
# core_clk see the same tree in shift, so their hold is repaired there too,
# but the read lanes' registers take core_clk through their clock mux in
# shift and their own clock in func, and their hold in shift is seen only
# here: the lane pins' inputs are timed from core_clk's mean arrival in
# shift, and the lanes' shift clock lands up to about 25 ps after it
# (cts.tcl, "Shift clock of the read lanes"). The same delay cells as in the
# tree's repair are freed for it. The write-lane outputs are left to
# sign-off, as in the tree's repair.
puts "shift repair: before"
report_worst_slack -min
report_tns -min
set_false_path -hold -to [get_ports {pc0_wr_* pc1_wr_*}]
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
puts "shift repair: after"
report_worst_slack -max
report_worst_slack -min
report_tns -min

global_connect
write_db $::env(OUT_DB)
