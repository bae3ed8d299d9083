source flow/platform.tcl
read_db $::env(IN_DB)
set_thread_count $::env(NUM_THREADS)
set report_dir $::env(REPORT_DIR)
set name $::env(ROUTE_NAME)
set block [ord::get_db_block]

# CONTINUED DETAILED ROUTE
# Routes a database that already carries wires: the second part of the
# main route, and the ECO stage's route of the nets that its repair
# changed. The router takes the saved wires as an initial routing. Its
# first three iterations, which in a fresh route rip up and reroute every
# net of a routing window, then route only nets without wires, and its
# later iterations rip up and reroute around the markers. The bound is the
# router's own count of iterations after the restart (ROUTE_END_ITER).
set routed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  } else {
    incr routed
  }
}
puts "route_continue: $name, $routed nets carry wires, $unrouted have none"
if {$routed == 0} {
  error "route_continue: $name, the input database carries no routing"
}

# PORT NETS WITH A WIDE RULE
# The tree's trunk rule (clock_trunk, twice the width and spacing on M5 to
# M7) is also on core_clk's port net, whose pin on M7 is only 32 nm wide.
# The first part of the route of 874ec36 left Rect Only markers where the
# wide wire met the pin, and its second part then left the pin open: the
# M7 wire down to the pin was gone with no marker, and extraction found no
# start for the net (RCX-0114). A port net whose rule is wider than one of
# its pins on the pin's layer therefore loses the rule and its wires here,
# and is routed again at the default width.
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [llength [$net getBTerms]] == 0} {
    continue
  }
  set wide 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer_rule [$rule getLayerRule [$box getTechLayer]]
        if {$layer_rule ne "NULL" && [$layer_rule getWidth] > min([$box getDX], [$box getDY])} {
          set wide 1
        }
      }
    }
  }
  if {$wide} {
    $net setNonDefaultRule NULL
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "route_continue: $name, [$net getName] loses the rule [$rule getName], wider than its port's pin, and is routed again"
  }
}

# A PIN WITHOUT ACCESS POINT
# On a routed database the router can stop on a pin that its saved wires
# reach inside one routing window while all of the pin's access points lie
# outside it (DRT-1231, seen on flops' SE pins). The wires of the nets of
# every such pin that the threads report before the stop are then removed,
# the database is written to RETRY_DB, and the tool exits with status 3,
# so that route_continue.sh starts the route again in a fresh process: a
# second route in the same session keeps the first one's markers and
# partial wires.
proc pin_net {block pin} {
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
    return NULL
  }
  foreach inst_name [list $inst_name [string map {\\ {}} $inst_name]] {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $term_name]
      return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
  }
  return NULL
}

set_routing_layers -signal M2-M7 -clock M4-M7
utl::teeStringBegin
set failed [catch {
  detailed_route \
    -output_drc $report_dir/${name}_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter $::env(ROUTE_END_ITER) \
    -verbose 1
} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set pins [lsort -unique [regexp -all -inline -- {DRT-1231\] Pin \S+ does not have access point} $route_log]]
  if {[llength $pins] == 0} {
    error "route_continue: $name, the detailed route stopped: $message"
  }
  set cleared {}
  foreach match $pins {
    regexp {Pin (\S+) does} $match -> pin
    set net [pin_net $block $pin]
    if {$net eq "NULL"} {
      error "route_continue: $name, the route stopped on $pin (DRT-1231), whose net is not found"
    }
    if {[$net getName] in $cleared} {
      continue
    }
    lappend cleared [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "route_continue: $name, $pin has no access point, and its net [$net getName] has no wires to remove"
    }
    odb::dbWire_destroy $wire
    puts "route_continue: $name, $pin has no access point; the wires of [$net getName] are removed for the next attempt"
  }
  write_db $::env(RETRY_DB)
  exit 3
}

check_antennas -report_file $report_dir/${name}_antennas.txt

write_db $::env(OUT_DB)
