# LAYERS
# M1 holds the cell pins and rails, M8 and M9 carry only power. Clocks stay
# on M4 and above, where the wires are wider.
set_routing_layers -signal M2-M7 -clock M4-M7
# The detailed router's trouble is on M2 to M4, where the cell pins and
# the grid's via stacks are, so those layers keep the larger reserve and
# the upper layers take the rest. A flat 0.25 overflowed on this design.
# With 0.20, 0.15 and 0.15 global routing of 6d0ee02 ended without overflow,
# but the detailed route stalled at 54,284 violations after its third
# iteration, most of them M2 to M4 shorts and end-of-line keep-outs where
# the wide buses leave the read buffer's channel, while M5 to M7 stood at 9
# to 34% usage.
foreach {layer adjustment} {M2 0.35 M3 0.30 M4 0.30 M5 0.05 M6 0.05 M7 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# SRAM PIN EDGES
# A buffer SRAM has a signal pin on every M4 track of its pin edge, and each
# one turns onto M3 or M5 within a few um of it. The detailed route of
# fcc6c10 left 10.8 markers per um2 there, mostly M3 and M5 shorts, where
# global routing had seen room. Through traffic is kept out of the strip
# from 2.16 to 10 um in front of those pins. A region that reaches the
# SRAM's own edge takes in cells of no capacity on M4, which the reduction
# wraps round to 65,535 tracks (GRT-0114).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set y0 1e12
  set y1 -1e12
  set pin_x 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] == "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set y0 [expr {min($y0, [$box yMin])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set pin_x [$box xMin]
  }
  set macro_box [$inst getBBox]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set region [list [expr {[$macro_box xMax] + 2.16 * $dbu}] $y0 [expr {[$macro_box xMax] + 10 * $dbu}] $y1]
  } else {
    set region [list [expr {[$macro_box xMin] - 10 * $dbu}] $y0 [expr {[$macro_box xMin] - 2.16 * $dbu}] $y1]
  }
  set region_um {}
  foreach value $region {
    lappend region_um [expr {double($value) / $dbu}]
  }
  foreach layer {M3 M4 M5} {
    set_global_routing_region_adjustment $region_um -layer $layer -adjustment 0.5
  }
}
