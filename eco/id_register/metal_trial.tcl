source [file join [file dirname [info script]] ../../flow/settings.tcl]
set ::clock_tree_built 1

set_thread_count $::env(THREADS)
read_timing_libs
read_db $::env(START_DB)
read_constraints
set_parasitics
set_routing_layers -signal $signal_layers -clock $signal_layers

set block  [ord::get_db_block]
set prefix u_cfg.u_regs.id
set final  $flow_dir/final
file mkdir $final

# RELEASE NUMBER
set major $::env(RELEASE_MAJOR)
set minor $::env(RELEASE_MINOR)
set release [expr {($major << 8) | $minor}]

# REWIRING
# Each release gate's A2 moves to the other tie where the bit changes. Cells
# stay where they are, so only Metal1 to Metal5 and their vias change.
global_route -start_incremental
set moved {}
for {set bit 0} {$bit < 16} {incr bit} {
  set gate [$block findInst ${prefix}_gate_$bit]
  set high [$block findInst ${prefix}_tiehi_$bit]
  set low  [$block findInst ${prefix}_tielo_$bit]
  if {$gate eq "NULL" || $high eq "NULL" || $low eq "NULL"} {
    error "release bit $bit lacks its gate or a tie"
  }
  set net [[$gate findITerm A2] getNet]
  set high_pin [$high findITerm L_HI]
  set low_pin  [$low findITerm L_LO]
  set want [expr {($release >> $bit) & 1}]
  if {$want && [$high_pin getNet] eq "NULL"} {
    $low_pin disconnect
    $high_pin connect $net
  } elseif {!$want && [$low_pin getNet] eq "NULL"} {
    $high_pin disconnect
    $low_pin connect $net
  } else {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend moved $bit
}
if {![llength $moved]} {
  error "release $major.$minor is already wired"
}
puts "METAL release $major.$minor: bits [join $moved {, }] moved to the other tie"
global_route -end_incremental
detailed_route -output_drc $final/drc.rpt -verbose 1
set antenna_nets [check_antennas]
puts "METAL $antenna_nets nets break antenna rules"

write_db $final/$design.odb
write_def $final/$design.def

# GDS
source [file join [file dirname [info script]] stream_gds.tcl]
