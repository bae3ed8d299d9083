source flow/platform.tcl
source flow/ports.tcl
read_db $::env(IN_DB)
read_sdc $::env(FLOW_SDC)
set_thread_count $::env(NUM_THREADS)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Slew, capacitance, fanout and long wires. The scan outputs were connected
# by the stitch and get their port buffers first.
set cells_before [llength [get_cells -hierarchical *]]
buffer_remaining_ports BUFx2_ASAP7_75t_R
repair_design
puts "resize: [expr {[llength [get_cells -hierarchical *]] - $cells_before}] cells added"

# SETUP REPAIR
# With ideal clocks each port budget counts from the clock edge itself, as it
# will count from the tree's mean arrival once the tree is built, so port and
# register paths read here as they will after the tree. Long wires across the
# core are buffered and their drivers sized now, before the tree and the
# hold buffers settle around them. Hold waits for the tree.
report_worst_slack -max
report_tns
set tns_share [expr {[info exists ::env(SETUP_REPAIR_TNS)] ? $::env(SETUP_REPAIR_TNS) : 100}]
set iterations [expr {[info exists ::env(SETUP_REPAIR_ITERATIONS)] && $::env(SETUP_REPAIR_ITERATIONS) ne "" ? [list -max_iterations $::env(SETUP_REPAIR_ITERATIONS)] : {}}]
repair_timing -setup -repair_tns $tns_share -setup_margin 0 {*}$iterations
puts "resize: [expr {[llength [get_cells -hierarchical *]] - $cells_before}] cells added with setup repair"
global_connect
report_floating_nets
report_worst_slack -max

write_db $::env(OUT_DB)
