read_db $::env(IN_DB)
set_thread_count $::env(NUM_THREADS)

source flow/clock_padding.tcl

# WIDE CLOCK GATES
# A gate of a 256-bit register drives all its clock pins alone until the
# tree is built. Side by side at the read buffer's data path, two of them
# dropped 19.7 mV on one rail segment in the placed IR estimate, so every
# gate of more than 64 registers keeps 2.16 um clear on either side.
set wide_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net != "NULL" && [llength [$net getITerms]] > 65} {
    lappend wide_gates [get_cells [$inst getName]]
  }
}
if {$wide_gates != {}} {
  set_placement_padding -instances $wide_gates -left 40 -right 40
}
puts "detail_place: [llength $wide_gates] wide clock gates padded"

# LEGALIZATION
global_connect
# Hold buffers that repair put inside a read-lane region belong to no group
# and must leave it, which can take them over 100 rows.
detailed_placement -max_displacement {2000 600}
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  error "detail_place: $violations placement violations"
}

write_db $::env(OUT_DB)
