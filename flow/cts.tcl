source flow/platform.tcl
read_db $::env(IN_DB)
read_sdc $::env(FLOW_SDC)
set_thread_count $::env(NUM_THREADS)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# SRAM AND FORWARDING CLOCK PINS
# The tree builder would give the SRAMs and the write lanes' forwarding gates
# a tree of their own, balanced by delay buffers ahead of them. Their clock
# pins are taken off the net here and joined to the register tree afterwards,
# so an SRAM sees the latency of the registers it talks to and a forwarded
# clock leaves with the latency of its lane's launch flops. The lane clock
# muxes' scan inputs come off too, since the tree builder would take them as
# macro sinks.
set late_clocks {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
  } elseif {[string match "u_pc_wr*/u_forward_gate/u_cell" [$inst getName]]} {
    set iterm [$inst findITerm CLK]
  } elseif {[string match "u_pc_rd*/u_clock_mux/u_select" [$inst getName]]} {
    set iterm [$inst findITerm B1]
  } else {
    continue
  }
  lappend late_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

# GATED CLOCK NETS
# clock_gates.py leaves no gate with more than 24 registers, placed at their
# centre. Given a tree of its own, each such net took a root and two leaf
# buffers, mostly BUFx16f: 4,121 clock buffers in all, packed into the flag
# array and the read buffer's slots, where the detailed route of 982e965 left
# its densest violations (bins of 144 um2 at 82 to 97% cell area). Such a gate
# now drives its registers directly, as a clock gate at the foot of a tree
# does, and is sized for it. ICGx5 takes 24 register clock pins (about 18 fF)
# in some 55 ps with a 60 ps edge at SS, where ICGx1 takes 167 ps. The gates
# are the latest stage of the tree (50 ps at the median and up to 68 ps in
# RVT at SS), so they take the LVT cell, 14 to 20 ps faster at 23 to 46 fF.
# A gate's clock pin stays a sink of the tree above it. Gates that drive other
# gates keep a tree.
set skip_nets {}
set resized_gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match ICG* $master_name] || [string match "u_pc_wr*/u_forward_gate/u_cell" [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net == "NULL"} {
    continue
  }
  set registers 0
  set others 0
  foreach load [$net getITerms] {
    if {[$load getInst] == $inst} {
      continue
    }
    set load_master [[$load getInst] getMaster]
    if {[$load_master isSequential] && ![string match ICG* [$load_master getName]]} {
      incr registers
    } else {
      incr others
    }
  }
  if {$others > 0 || $registers > 24} {
    continue
  }
  # The timing network's handle, since a list of escaped names is not read back.
  lappend skip_nets [get_nets [$net getName]]
  set strong_name ICGx5_ASAP7_75t_L
  set strong [[ord::get_db] findMaster $strong_name]
  if {$strong == "NULL"} {
    error "cts: no master $strong_name for [$inst getName]"
  }
  if {$strong_name ne $master_name} {
    $inst swapMaster $strong
    incr resized_gates
  }
}
puts "cts: [llength $skip_nets] gated nets drive their registers directly, $resized_gates gates resized to ICGx5 in LVT"

# TRUNK
# Two levels of an H-tree of BUFx16f on M5 to M7, from the core's centre to
# the quarters and on to 16 taps, one at the centre of each sixteenth of the
# core. Every core_clk sink moves to the tap of its sixteenth, and the tree
# builder then makes only the local trees below the taps. A buffer whose
# point falls on an SRAM, a pin strip or an exclusive region moves to the
# nearest free point, since the legalizer would otherwise take it far from
# its wires.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# SRAMs with their keep-outs and pin strips, and the regions
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {double([$box xMin]) / $dbu - 8.5}] [expr {double([$box yMin]) / $dbu - 2.5}] \
                          [expr {double([$box xMax]) / $dbu + 8.5}] [expr {double([$box yMax]) / $dbu + 2.5}]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [expr {double([$box xMin]) / $dbu - 1}] [expr {double([$box yMin]) / $dbu - 1}] \
                          [expr {double([$box xMax]) / $dbu + 1}] [expr {double([$box yMax]) / $dbu + 1}]]
  }
}

# Points are tried in rings of growing distance, upright moves first, since
# the H-tree's arms are balanced in x and a small y offset costs only a stub.
proc free_point {x y} {
  global blocked core_x0 core_y0 core_width core_height
  for {set distance 0} {$distance <= 120} {incr distance} {
    for {set dx 0} {$dx <= $distance} {incr dx} {
      set dy [expr {$distance - $dx}]
      foreach {sx sy} {1 1 1 -1 -1 1 -1 -1} {
        set px [expr {$x + $sx * $dx}]
        set py [expr {$y + $sy * $dy}]
        if {$px < $core_x0 + 2 || $py < $core_y0 + 2 || $px > $core_x0 + $core_width - 2 || $py > $core_y0 + $core_height - 2} {
          continue
        }
        set free 1
        foreach box $blocked {
          lassign $box x0 y0 x1 y1
          if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
            set free 0
            break
          }
        }
        if {$free} {
          return [list $px $py]
        }
      }
    }
  }
  error "cts: no free point near $x $y"
}

set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
proc trunk_buffer {name x y input} {
  global block dbu trunk_master
  lassign [free_point $x $y] px py
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set clock_net [$block findNet core_clk]
set centre_x [expr {$core_x0 + $core_width / 2}]
set centre_y [expr {$core_y0 + $core_height / 2}]
set trunk_nets [list [trunk_buffer clock_trunk $centre_x $centre_y $clock_net]]
set taps {}
foreach qx {0 1} {
  foreach qy {0 1} {
    set quarter_x [expr {$core_x0 + (2 * $qx + 1) * $core_width / 4}]
    set quarter_y [expr {$core_y0 + (2 * $qy + 1) * $core_height / 4}]
    set quarter_net [trunk_buffer clock_trunk_$qx$qy $quarter_x $quarter_y [lindex $trunk_nets 0]]
    lappend trunk_nets $quarter_net
    foreach tx {0 1} {
      foreach ty {0 1} {
        set column [expr {2 * $qx + $tx}]
        set row [expr {2 * $qy + $ty}]
        set tap_x [expr {$core_x0 + (2 * $column + 1) * $core_width / 8}]
        set tap_y [expr {$core_y0 + (2 * $row + 1) * $core_height / 8}]
        dict set taps $column$row [trunk_buffer clock_tap_$column$row $tap_x $tap_y $quarter_net]
      }
    }
  }
}

# Sinks to their taps
set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {[$inst getName] eq "clock_trunk"} {
    continue
  }
  set column [expr {min(3, max(0, int((double($x) / $dbu - $core_x0) / ($core_width / 4))))}]
  set row [expr {min(3, max(0, int((double($y) / $dbu - $core_y0) / ($core_height / 4))))}]
  $iterm disconnect
  $iterm connect [dict get $taps $column$row]
  incr moved
}
puts "cts: $moved sinks moved to [dict size $taps] taps"

# Trunk wires
# Double spacing on the trunk's layers, so that its coupling does not change
# with the neighbours, and double width on M6 and M7 for about half the
# resistance. M5 keeps its own width: the kit's rule M5.W.3 bars M5
# widths that are even multiples of the minimum, and the double-width M5 of
# the route of 874ec36 broke it six times. The port net keeps the default
# rule, since a wire wider than the 32 nm M7 pin left the pin unconnected.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach {layer width_factor} {M5 1.0 M6 2.0 M7 2.0} {
  set tech_layer [$tech findLayer $layer]
  lappend widths $layer [expr {$width_factor * [$tech_layer getWidth] / $dbu}]
  lappend spacings $layer [expr {2.0 * [$tech_layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# CLOCK TREES
# LVT buffers keep the insertion down, and flops and clock buffers stay off
# SLVT. The tree builder makes the local trees under the taps and the trees
# of the other clocks, and leaves the trunk and the gated nets as they are.
set tree_nets {}
dict for {key net} $taps {
  if {[llength [$net getITerms]] > 1} {
    lappend tree_nets [$net getName]
  }
}
lappend tree_nets ctl_clk
foreach lane {0 1} {
  lappend tree_nets [[[[$block findInst u_pc_rd$lane/u_clock_mux/u_select] findITerm Y] getNet] getName]
}
# The tree builder can leave a sink of a tap unconnected: on the placement
# of 6c11556 made at eight threads, one clock gate's clock pin was on no net
# after it, and the scan restitch stopped on its registers. Every tap's sinks
# are listed here, and one left without a net joins the nearest register
# leaf below, as the SRAMs do.
set tap_sinks {}
dict for {key net} $taps {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend tap_sinks $iterm
    }
  }
}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set_cts_config -skip_nets $skip_nets
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable \
  -macro_clustering_size 12 \
  -macro_clustering_max_diameter 30 \
  -apply_ndr none
set dropped 0
foreach iterm $tap_sinks {
  if {[$iterm getNet] == "NULL"} {
    lappend late_clocks [list $iterm core_clk]
    incr dropped
  }
}
puts "cts: $dropped of [llength $tap_sinks] tap sinks left without a net by the tree builder"

# TAP ROOTS
# The tree builder needs a driven net for each tap and puts the roots of its
# local tree within a few um of the tap buffer, which then only adds a stage
# of about 30 ps. Each root in turn only drives the first H level of its tree
# over 10 to 25 um, about 45 ps more. The tap buffers and those roots are
# removed, and their loads move up to the quarter's net. A root that drives
# registers itself stays.
proc lift {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach load [$output getITerms] {
    if {[$load getInst] != $inst} {
      $load disconnect
      $load connect $input
      lappend loads [$load getInst]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $loads
}

proc drives_buffers {inst} {
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load getInst] != $inst && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set tap_roots {}
set lifted 0
dict for {key net} $taps {
  set heads {}
  foreach root [lift [$block findInst clock_tap_$key]] {
    if {[string match clkbuf_0_* [$root getName]] && [drives_buffers $root]} {
      set heads [concat $heads [lift $root]]
      incr lifted
      continue
    }
    if {[string match clkbuf_regs_* [$root getName]]} {
      foreach load [[[$root findITerm Y] getNet] getITerms] {
        set register_root [$load getInst]
        if {$register_root != $root && [string match clkbuf_0_* [$register_root getName]] && [drives_buffers $register_root]} {
          lift $register_root
          incr lifted
          break
        }
      }
    }
    lappend heads $root
  }
  dict set tap_roots $key $heads
}
puts "cts: [dict size $taps] tap buffers and $lifted local roots removed"

# READ-LANE CLOCK MUXES
# The RTL fixes each lane's clock mux as an AO22x1, so that case analysis
# passes one clock. On fcc6c10 it drove the lane's tree roots itself, one of
# them 60 um away, over a net routed 246.5 um long with a 945 ps edge. Once
# the tree stands, the mux is sized up and a clock buffer beside it drives
# the roots. Inserted before the tree, the buffer became a sink of the mux,
# and the tree builder left the 434 clock pins below it on one net.
foreach lane {0 1} {
  set mux [$block findInst u_pc_rd$lane/u_clock_mux/u_select]
  if {$mux == "NULL"} {
    error "cts: no clock mux in read lane $lane"
  }
  $mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_R]
  lassign [$mux getLocation] mux_x mux_y
  set dbu [$block getDbUnitsPerMicron]
  set roots [llength [[[$mux findITerm Y] getNet] getITerms]]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L \
    -net [get_nets -of_objects [get_pins u_pc_rd$lane/u_clock_mux/u_select/Y]] \
    -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
    -buffer_name clock_buffer -net_name mux_out
  puts "cts: read lane $lane clock mux buffered ahead of [expr {$roots - 1}] tree roots"
}

# LEAVES
# Each of those clock pins joins a leaf of the register tree of its own clock,
# one that reaches registers from the port through buffers alone, never
# through a gate. An SRAM (25 fF on its clock pin) gets a BUFx16f of its
# own beside the nearest leaf buffer and on that buffer's input, so that it
# sees one buffer where the registers see the leaf buffer. The forwarding
# gates and the lane clock muxes' scan inputs join the nearest leaf net; the
# scan inputs move to the trunk once the tree is balanced (below).
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf_*" [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set register_loads 0
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr register_loads
    }
  }
  if {$register_loads > 0} {
    lappend leaves [list $inst $net [clock_root $net]]
  }
}

proc nearest_leaf {iterm root_name} {
  global leaves
  set pin_box [$iterm getBBox]
  set best {}
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf inst net root
    if {$root != $root_name} {
      continue
    }
    lassign [$inst getLocation] x y
    set dx [expr {max([$pin_box xMin] - $x, 0, $x - [$pin_box xMax])}]
    set dy [expr {max([$pin_box yMin] - $y, 0, $y - [$pin_box yMax])}]
    if {$dx + $dy < $best_distance} {
      set best_distance [expr {$dx + $dy}]
      set best $leaf
    }
  }
  if {$best == {}} {
    error "cts: no register leaf of $root_name found for [[$iterm getInst] getName]"
  }
  return [concat $best $best_distance]
}

set joined 0
set sram_buffers 0
foreach entry $late_clocks {
  lassign $entry iterm root_name
  lassign [nearest_leaf $iterm $root_name] leaf_inst leaf_net root distance
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$leaf_inst getLocation] leaf_x leaf_y
    set leaf_input [[$leaf_inst findITerm A] getNet]
    set buffer [trunk_buffer clock_sram_$sram_buffers [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}] $leaf_input]
    # A leaf on a quarter's net is a tap root, and the SRAM's buffer beside
    # it must be padded with the tap's roots.
    if {[string match clock_trunk_* [$leaf_input getName]] && [regexp {clock_tap_([0-9][0-9])_net} [$leaf_net getName] -> key]} {
      dict lappend tap_roots $key [$block findInst clock_sram_$sram_buffers]
    }
    incr sram_buffers
    $iterm connect $buffer
  } else {
    $iterm connect $leaf_net
  }
  incr joined
  puts "cts: [[$iterm getInst] getName] [[$iterm getMTerm] getName] beside [$leaf_inst getName],\
        [format %.1f [expr {$distance / double($dbu)}]] um from the pin"
}
puts "cts: $joined SRAM, forwarding gate and lane mux clock pins joined, $sram_buffers SRAM clock buffers"

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# TAP BALANCE
# The tree builder gives each tap one branch for its free registers
# (clkbuf_regs_*) and one for its gates, and with -clk_nets it does not
# balance the two. The read buffer's free line-select registers came 67 ps
# before their tap's median. A free branch gets a BUFx8 (about 25 ps) for
# every 25 ps that its median lies under the gated registers' of its tap.
# The local trees also differ in depth with the taps' loads, so a tap then
# gets a BUFx8 (about 40 ps with its roots' stubs) ahead of its roots for
# every full 40 ps that its median lies under the latest tap's.
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc tap_latencies {} {
  set latencies {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    set kind [expr {$driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] ? "gated" : "free"}]
    while {$net != "NULL" && ![regexp {clock_tap_([0-9][0-9])_net} [$net getName] -> key]} {
      set driver [$net getFirstOutput]
      if {$driver == "NULL" || [llength [$net getBTerms]] > 0} {
        set net NULL
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input == "NULL"} {
        set input [[$driver getInst] findITerm CLK]
      }
      set net [$input getNet]
    }
    if {$net != "NULL"} {
      set latency [get_property $pin arrival_max_rise]
      dict lappend latencies "$key all" $latency
      dict lappend latencies "$key $kind" $latency
    }
  }
  return $latencies
}

proc delay_loads {pins count name} {
  global dbu
  set db_pin [sta::sta_to_db_pin [lindex $pins 0]]
  set net [$db_pin getNet]
  lassign [[$db_pin getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_delay -net_name ${name}_delayed
    foreach load [$net getITerms] {
      if {[string match ${name}_delay* [[$load getInst] getName]]} {
        set head [$load getInst]
      }
    }
    set pins [list [get_pins [$head getName]/A]]
  }
  return $head
}

set branch_delays 0
set latencies [tap_latencies]
dict for {key roots} $tap_roots {
  if {![dict exists $latencies "$key gated"] || ![dict exists $latencies "$key free"]} {
    continue
  }
  set count [expr {int(([median [dict get $latencies "$key gated"]] - [median [dict get $latencies "$key free"]]) / 25.0)}]
  set heads {}
  foreach root $roots {
    if {$count > 0 && [string match *_regs [[[$root findITerm Y] getNet] getName]]} {
      set root [delay_loads [list [get_pins [$root getName]/A]] $count clock_tap_${key}_regs]
      incr branch_delays $count
    }
    lappend heads $root
  }
  dict set tap_roots $key $heads
}
estimate_parasitics -placement

set medians {}
set latencies [tap_latencies]
dict for {key roots} $tap_roots {
  if {[dict exists $latencies "$key all"]} {
    dict set medians $key [median [dict get $latencies "$key all"]]
  }
}
set latest [tcl::mathfunc::max {*}[dict values $medians]]
puts "cts: tap medians [join [lmap {key value} $medians {format "%s %.1f" $key $value}] {, }]"
set tap_delays 0
dict for {key value} $medians {
  set count [expr {int(($latest - $value) / 40.0)}]
  if {$count > 0} {
    set pins {}
    foreach root [dict get $tap_roots $key] {
      lappend pins [get_pins [$root getName]/A]
    }
    delay_loads $pins $count clock_tap_$key
    incr tap_delays $count
  }
}
estimate_parasitics -placement
puts "cts: $branch_delays register branch and $tap_delays tap delay buffers"

# CTL_CLK BALANCE
# ctl_clk has a small tree of its own, far shorter than core_clk's. Its root
# is delayed by buffers until its registers' mean latency is within 15 ps of
# that of the core_clk registers in csr, so that the crossings between the
# two see the skew of two balanced trees.
proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set core_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[string match "u_csr/*" [get_full_name $pin]]} {
    lappend core_pins $pin
  }
}
set control_pins [all_registers -clock ctl_clk -clock_pins]
set target [mean_latency $core_pins]
# The port lies on the north edge above the read buffer's east column, where
# no row is within reach of the legalizer, so the buffers go to the tree's
# root.
set control_root [[lindex [[$block findNet ctl_clk] getITerms] 0] getInst]
lassign [$control_root getLocation] x y
set added 0
while {[set current [mean_latency $control_pins]] < $target - 15.0 && $added < 40} {
  incr added
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets ctl_clk] \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name ctl_clk_delay_$added -net_name ctl_clk_delayed_$added
  estimate_parasitics -placement
}
puts "cts: ctl_clk mean latency [format %.1f $current] ps against [format %.1f $target] ps of csr's core_clk registers, $added buffers added"

# SHIFT CLOCK OF THE READ LANES
# In shift the lane's registers take core_clk through the clock mux's scan
# input and the lane's own tree below it. Joined to a leaf of the register
# tree, that input reached them about 240 ps after the mean of core_clk's
# registers at SS, and the lane pins' inputs, timed from that mean in shift,
# missed hold by 258 ps at the capture flops (-625.2 ps on the route of
# 2d08cc1), as the port registers missed the skew bar in shift. The scan
# input now takes the trunk's centre net through a buffer of its own beside
# the centre buffer, which drives the wire to the mux (a buffer beside the
# mux, on the long wire from the loaded centre net, read 42 ps late), and
# BUFx8s are added at the mux until the lane's estimated shift
# arrival, the scan input's arrival plus the lane tree's delay from the
# functional input, is within 15 ps below that mean.
set core_mean [mean_latency [all_registers -clock core_clk -clock_pins]]
foreach lane {0 1} {
  set mux [$block findInst u_pc_rd$lane/u_clock_mux/u_select]
  set scan_input [$mux findITerm B1]
  set lane_tree [expr {[mean_latency [all_registers -clock rd_fclk$lane -clock_pins]] \
                       - [get_property [get_pins u_pc_rd$lane/u_clock_mux/u_select/A1] arrival_max_rise]}]
  lassign [$mux getLocation] mux_x mux_y
  lassign [[$block findInst clock_trunk] getLocation] centre_x centre_y
  $scan_input disconnect
  set shift_net [trunk_buffer clock_shift_$lane [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] \
                   [lindex $trunk_nets 0]]
  $scan_input connect $shift_net
  estimate_parasitics -placement
  set scan_pin [get_pins u_pc_rd$lane/u_clock_mux/u_select/B1]
  set added 0
  while {[set shift_arrival [expr {[get_property $scan_pin arrival_max_rise] + $lane_tree}]] < $core_mean - 15.0
         && $added < 20} {
    incr added
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets -of_objects $scan_pin] -load_pins $scan_pin \
      -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
      -buffer_name clock_shift_${lane}_delay_$added -net_name clock_shift_${lane}_delayed_$added
    estimate_parasitics -placement
  }
  if {$shift_arrival > $core_mean + 100.0} {
    error "cts: lane $lane's shift clock arrives [format %.1f [expr {$shift_arrival - $core_mean}]] ps after core_clk's mean"
  }
  puts "cts: lane $lane shift arrival [format %.1f $shift_arrival] ps (lane tree [format %.1f $lane_tree] ps)\
        against core_clk's mean [format %.1f $core_mean] ps, $added buffers added"
}

# REGION MEMBERS
# The tree builder places a tap's buffers and dummy loads at its clusters'
# centres, some of them inside the read buffer's exclusive region among the
# registers that they drive. The legalizer could not find a site outside for
# 14 of them (DPL-0036), so every clock cell inside a region joins its group.
set members 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] != "NULL" || ![regexp {^(clkbuf_|clkload|clock_)} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      [$block findGroup [$region getName]] addInst $inst
      incr members
      break
    }
  }
}
puts "cts: $members clock cells joined the regions they stand in"

global_connect
write_db $::env(OUT_DB)
