# CLOCK CELL PADDING
# Clock gates and the tree's buffers keep one site clear on either side. In
# the read buffer's slot registers, gates and leaf buffers packed against
# high-pin cells left most of the route's end-of-line and short markers on
# M2 to M4 (run record "Second routing stage of the repaired RTL").
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend clock_cells [get_cells [$inst getName]]
    continue
  }
  if {![string match BUF* $master] && ![string match INV* $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clock_cells [get_cells [$inst getName]]
      break
    }
  }
}
if {$clock_cells != {}} {
  set_placement_padding -instances $clock_cells -left 1 -right 1
}
puts "clock_padding: [llength $clock_cells] clock cells padded"
