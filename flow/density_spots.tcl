# ROUTING SPOTS
# Windows in um (x0 y0 x1 y1) along the north edge of the south band, where
# the wide buses enter it over read lane 0 and launch block 0, and the
# column of launch block 0 below it. The second routing stage of the
# repaired RTL left 95% of its markers in three spots here, and with those
# spots screened the first routing part moved them into the gaps between.
# flow/density_screen.tcl screens their rows before global placement.
set density_screen_windows {
  {60 36 172 52}
  {116 20 140 36}
}
