# DENSITY SCREEN
# The detailed route of the read buffer's slot registers stalled where the
# wide buses enter the south band: over the west end of read lane 0 and
# twice over launch block 0, at the north edge of the band (second routing
# stage of the repaired RTL: 95% of 721 markers in three spots there, most
# of them M2 end-of-line keep-outs and shorts between signal nets). Global
# placement had filled them to its target, and the repairs and the tree's
# gates then raised them to 50 to 68% cell area and 13 to 15 signal pins
# per um2. Fixed decap cells over a share of each spot's rows keep that
# share from the placer and every later repair, so the spots keep fewer
# pins and more free M2 to M4 for the buses' layer changes. They stay in
# the layout as decaps. The spots lie outside every placement region.
# flow/density_spots.tcl names them.
set density_screen_share [expr {[info exists ::env(DENSITY_SCREEN_SHARE)] ? $::env(DENSITY_SCREEN_SHARE) : 0.30}]
source flow/density_spots.tcl

proc density_screen {windows share} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster DECAPx10_ASAP7_75t_R]
  set width [$master getWidth]
  set pitch [expr {int($width / $share)}]
  set count 0
  # Fixed cells already in the rows (the taps) are kept clear.
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach window $windows {
    lassign [lmap v $window {expr {int(round($v * $dbu))}}] x0 y0 x1 y1
    set row_index 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] < $x0 || [$box xMin] > $x1} {
        continue
      }
      set site [[$row getSite] getWidth]
      # Each row starts a quarter pitch further east, so that the cells do
      # not line up in columns.
      set offset [expr {($row_index % 4) * $pitch / 4}]
      incr row_index
      for {set x [expr {$x0 + $offset}]} {$x + $width <= $x1} {incr x $pitch} {
        set xs [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
        if {$xs + $width > $x1 || $xs < [$box xMin] || $xs + $width > [$box xMax]} {
          continue
        }
        set clear 1
        if {[dict exists $taken [$box yMin]]} {
          foreach span [dict get $taken [$box yMin]] {
            if {$xs < [lindex $span 1] && $xs + $width > [lindex $span 0]} {
              set clear 0
            }
          }
        }
        if {!$clear} {
          continue
        }
        set inst [odb::dbInst_create $block $master "density_screen_$count"]
        $inst setOrient [$row getOrient]
        $inst setLocation $xs [$box yMin]
        $inst setPlacementStatus FIRM
        incr count
      }
    }
  }
  # The supply pins join VDD and VSS now, so that the checks after global
  # placement see them connected.
  global_connect
  utl::info FLW 901 "density screen: $count DECAPx10 cells at a share of [format %.2f $share]"
}

density_screen $density_screen_windows $density_screen_share
