source flow/platform.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_thread_count $::env(NUM_THREADS)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# LEGALIZATION
# Tree buffers are placed by the tree builder on top of other cells. Those
# that land in an exclusive region or in the rowless pin room of the read
# buffer's channel can be over 30 um from a legal site.
source flow/clock_padding.tcl
global_connect
detailed_placement -max_displacement {2000 600}
estimate_parasitics -placement

# SCAN ENABLE
# With scan_en held at 0 by case analysis, repair sees no edge on it, and the
# gates split after placement join its nets unrepaired: fcc6c10 left 3,664
# test-enable pins over the slew limit, 2.27 ns at the fabric data gates. It
# is freed for one electrical repair, which also covers the chains that the
# tree's order restitched.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement -max_displacement {2000 600}
estimate_parasitics -placement

# CLOCK TREES
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Setup first, for the share of failing endpoints that SETUP_REPAIR_TNS
# names (0 repairs only the worst path of each group), then hold at both
# corners with a small margin, allowing setup to lose where it must.
# SETUP_REPAIR_ITERATIONS bounds the search, which on a design this far
# from closure keeps trying long after it stops gaining.
set tns_share [expr {[info exists ::env(SETUP_REPAIR_TNS)] ? $::env(SETUP_REPAIR_TNS) : 100}]
set iterations [expr {[info exists ::env(SETUP_REPAIR_ITERATIONS)] && $::env(SETUP_REPAIR_ITERATIONS) ne "" ? [list -max_iterations $::env(SETUP_REPAIR_ITERATIONS)] : {}}]
repair_timing -setup -repair_tns $tns_share -setup_margin 0 {*}$iterations
# With both corners loaded the forwarded clocks' latency mixes them, so the
# write-lane outputs' hold is not repaired here. A buffer on those outputs
# would also widen the lane's spread. Their window is judged one corner at a
# time by sign-off and flow/targets.tcl.
set_false_path -hold -to [get_ports {pc0_wr_* pc1_wr_*}]
# The kit's delay cells (HB1xp67 to HB4xp67) fall under the xp exclusion
# above, which leaves hold repair only plain buffers of about 15 ps each. The
# SRAM inputs and the read lanes need up to five of those a pin. A delay cell
# does the work of several, so hold repair alone may use them: on the third
# pass's database they took the hold buffers from 8,845 to 1,308 at the same
# slack (runs/09_routable_floorplan.rst).
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 30
set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

report_worst_slack -max
report_worst_slack -min
report_tns

global_connect
write_db $::env(OUT_DB)
