source flow/platform.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_thread_count $::env(NUM_THREADS)
set report_dir $::env(REPORT_DIR)

# SRAM PIN ACCESS
# An SRAM pin that no M4 track runs through has no access point, and the
# router stops on it only after the pin access and part of the first pass
# (DRT-0255). macros.py puts the pins on the tracks, and this fails at once
# if any is off them.
set block [ord::get_db_block]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] track_origin track_count track_pitch
set off_track {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {([$pin yMin] + [$pin yMax]) / 2 % $track_pitch != $track_origin % $track_pitch} {
      lappend off_track [$inst getName]
      break
    }
  }
}
if {[llength $off_track] > 0} {
  error "detail_route: pins off the M4 tracks on [llength $off_track] SRAMs: [join $off_track {, }]"
}

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
# The markers of every iteration are kept, so that a route that does not
# converge still shows where its violations are. DRT_END_ITER (15, set in
# flow/flow.mk) bounds this first part of the route. Its database keeps the
# violations left, and the second part (route_continue.sh) carries the
# route on from it.
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $::env(DRT_END_ITER) \
  -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this only confirms that.
check_antennas -report_file $report_dir/antennas.txt

write_db $::env(OUT_DB)
