# READ LANE MATCHING
# Sourced after the tree's hold repairs by read_lanes.tcl, on placement estimates,
# and again by eco.tcl in its func round, where only the bits that the
# extracted wires moved out of the band get cells. The
# specification bounds a read lane's pin skew: the spread of setup slack
# over the lane's pins at its capture flops, at most 80 ps. Hold repair
# gives each bit the delay that its own hold needed, so on the route of
# 874ec36 one bit had an HB4xp67 (207 ps at SS) and its neighbour a BUFx2
# (57 ps), and the spread was 197.7 and 178.4 ps at SS. The plan ("Read
# lanes") matches every bit's data path instead. Here each capture flop
# whose setup slack at SS lies more than LANE_MATCH_BAND above its lane's
# worst gets delay cells in front of its D pin until it lies within the
# band. The lane's worst bit is not touched, so its setup margin stays,
# and hold at SS and FF and in shift only gains. Like the hold buffers, the
# cells join no region: the lane regions are sized for their registers, so
# detailed placement puts the cells beside the region's edge.
set lane_match_band 50
# Delay at SS with the light load of one capture flop, in ps, of each cell
# that the matching may take, largest first: the mean falling-edge delay of
# each kind in a trial on the route of 874ec36 (HB4xp67 101.5, HB3xp67
# 78.1, HB2xp67 55.7, HB1xp67 34.6 over 678 cells). Their rising delays are
# a quarter lower (76.4 to 31.6), and a trial with those figures
# overshot: the lanes' worst setup slack fell from 88.9 to 42.7 ps. Each
# round times the lane again, so an error in the figures costs another
# round, and a fall of the worst slack stops the stage.
set lane_match_cells {
  HB4xp67_ASAP7_75t_R 102
  HB3xp67_ASAP7_75t_R 78
  HB2xp67_ASAP7_75t_R 56
  HB1xp67_ASAP7_75t_R 35
}
set lane_match_rounds 3

# The worst setup slack at SS and the path's endpoint for every capture
# flop that a lane's pins reach.
proc lane_endpoint_slacks {lane} {
  set ports [get_ports "pc${lane}_rd_valid pc${lane}_rd_data[*]"]
  set found {}
  foreach path [find_timing_paths -from $ports -path_delay max -corner SS -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "lane_match: setup slack '$slack' to [get_full_name [get_property $path endpoint]] is no number"
    }
    dict set found [get_full_name [get_property $path endpoint]] [expr {$slack * 1.0}]
  }
  if {[dict size $found] < [llength $ports]} {
    error "lane_match: [dict size $found] capture endpoints behind the [llength $ports] pins of read lane $lane"
  }
  return $found
}

proc lane_spread {slacks} {
  set values [lsort -real [dict values $slacks]]
  return [list [lindex $values 0] [lindex $values end]]
}

set lane_match_count 0
foreach lane {0 1} {
  set slacks [lane_endpoint_slacks $lane]
  lassign [lane_spread $slacks] worst best
  puts [format "lane_match: lane %d before, setup slack %.1f to %.1f ps at SS over %d capture pins" $lane $worst $best [dict size $slacks]]
  for {set round 1} {$round <= $lane_match_rounds} {incr round} {
    set inserted 0
    dict for {endpoint slack} $slacks {
      set excess [expr {$slack - $worst - $lane_match_band / 2.0}]
      if {$slack - $worst <= $lane_match_band} {
        continue
      }
      # A chain of cells, the largest that fit first, each put in front
      # of the D pin, so the first one inserted ends nearest the driver.
      set chain {}
      while {$excess > 0} {
        set choice ""
        foreach {cell delay} $lane_match_cells {
          if {$delay <= $excess} {
            set choice $cell
            break
          }
        }
        if {$choice eq ""} {
          if {[llength $chain] == 0} {
            set choice [lindex $lane_match_cells end-1]
            set delay [lindex $lane_match_cells end]
          } else {
            break
          }
        }
        lappend chain $choice
        set excess [expr {$excess - $delay}]
      }
      foreach choice $chain {
        incr lane_match_count
        insert_buffer -buffer_cell $choice -load_pins [get_pins $endpoint] \
          -buffer_name lane_match_${lane}_$lane_match_count -net_name lane_match_${lane}_net_$lane_match_count
        incr inserted
      }
    }
    set slacks [lane_endpoint_slacks $lane]
    set previous_worst $worst
    lassign [lane_spread $slacks] worst best
    puts [format "lane_match: lane %d round %d, %d cells, setup slack %.1f to %.1f ps at SS" $lane $round $inserted $worst $best]
    if {$worst < $previous_worst - 1.0} {
      error [format "lane_match: lane %d's worst setup slack fell from %.1f to %.1f ps" $lane $previous_worst $worst]
    }
    if {$inserted == 0} {
      break
    }
  }
  if {$best - $worst > $lane_match_band + 10} {
    puts [format "lane_match: lane %d still spreads over %.1f ps after %d rounds" $lane [expr {$best - $worst}] $lane_match_rounds]
  }
}
puts "lane_match: $lane_match_count delay cells in all"
