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
# pins are taken off the net here and joined to the nearest register leaf
# afterwards, so an SRAM sees the latency of the registers it talks to and a
# forwarded clock leaves with the latency of its lane's launch flops.
set late_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
  } elseif {[string match "u_pc_wr*/u_forward_gate/u_cell" [$inst getName]]} {
    set iterm [$inst findITerm CLK]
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
# does, and is sized for it: ICGx5 takes 24 register clock pins (about 18 fF)
# in some 55 ps with a 60 ps edge at SS, where ICGx1 takes 167 ps. Its clock
# pin stays a sink of the tree above it. Gates that drive other gates keep a
# tree.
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
  regsub {^ICGx[0-9]+} $master_name ICGx5 strong_name
  set strong [[ord::get_db] findMaster $strong_name]
  if {$strong == "NULL"} {
    error "cts: no master $strong_name for [$inst getName]"
  }
  if {$strong_name ne $master_name} {
    $inst swapMaster $strong
    incr resized_gates
  }
}
puts "cts: [llength $skip_nets] gated nets drive their registers directly, $resized_gates gates resized to ICGx5"

# CLOCK TREES
# LVT buffers keep the insertion down, and flops and clock buffers stay off
# SLVT. Every clock of the design gets its tree in the one call. The tree's
# nets take no double-spacing rule: global routing of 5afbb24 dropped the
# rule from 103 tag-set clock nets in the flag array and restarted twice
# without converging.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set_cts_config -skip_nets $skip_nets
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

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
# Each of those clock pins joins the nearest leaf net that reaches registers from
# its own clock port through buffers alone, never through a gate.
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

set joined 0
foreach entry $late_clocks {
  lassign $entry iterm root_name
  set pin_box [$iterm getBBox]
  set best_net NULL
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
      set best_net $net
    }
  }
  if {$best_net == "NULL"} {
    error "cts: no register leaf of $root_name found for [[$iterm getInst] getName]"
  }
  $iterm connect $best_net
  incr joined
  puts "cts: [[$iterm getInst] getName] clk on [$best_net getName],\
        [format %.1f [expr {$best_distance / 1000.0}]] um from the pin"
}
puts "cts: $joined SRAM and forwarding gate clock pins joined to register leaves"

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# REGISTER TREE DELAY
# The tree builder balances the gates' clock pins, which it takes as macro
# sinks, against the free registers, and leaves out the gate's own delay. On
# the placement of this run the gated registers' median latency was 416.6 ps
# and the free registers' 340.5 ps. Buffers ahead of the register tree's
# root close that gap to within 10 ps.
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc register_latencies {} {
  set gated {}
  set free {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    set latency [get_property $pin arrival_max_rise]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend gated $latency
    } else {
      lappend free $latency
    }
  }
  return [list [median $gated] [median $free]]
}

set register_root [$block findNet core_clk_regs]
if {$register_root == "NULL"} {
  error "cts: no register tree under core_clk"
}
set delays 0
while 1 {
  lassign [register_latencies] gated free
  if {$gated - $free < 10.0 || $delays >= 8} {
    break
  }
  set driver [[$register_root getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  incr delays
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets -of_objects [get_pins [$driver getName]/Y]] \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name register_tree_delay -net_name core_clk_regs_delayed
  estimate_parasitics -placement
}
puts "cts: median latency [format %.1f $gated] ps at gated and [format %.1f $free] ps at free registers, $delays buffers ahead of the register tree"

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

global_connect
write_db $::env(OUT_DB)
