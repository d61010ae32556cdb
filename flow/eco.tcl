source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_stage route
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Sign-off extracts with the same rules and takes 0.88 of their capacitance at
# the fast corner, which the hold margin below covers.
read_spef $flow_dir/eco/route.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 > $flow_dir/eco/hold_before.rpt

# HOLD REPAIR
# Cells in place stay locked, so only the new delay cells are legalized, and
# only the nets whose pins changed lose their wires and are routed again.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# SRAM CLOCK STAGES
# An SRAM clock pin that the tree left more than sram_clock_lead ahead of the
# latest late arrival at any sink gets one more delay stage, about 0.1 ns at
# the slow corner, so that the skew with OCV stays inside its limit. Hold
# repair below then sees the later SRAM clock.
if {$sram_clock_lead > 0} {
  set latest 0.0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e10} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set latest [expr {max($latest, $arrival)}]
  }
  set stage 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [string map {\\ {}} [$inst getName]]/A_CLK]
    set arrival [get_property $pin arrival_max_rise]
    if {$latest - $arrival > $sram_clock_lead} {
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pin \
        -buffer_name sram_clock_stage_$stage -net_name sram_clock_net_$stage
      puts [format "ECO %s clock at %.3f ns, latest sink %.3f ns: one stage added" [get_full_name $pin] $arrival $latest]
      incr stage
    }
  }
}

source [file join [file dirname [info script]] sram_branches.tcl]
source [file join [file dirname [info script]] sram_outputs.tcl]
set slice_masters [slice_masters]
repair_timing -hold -hold_margin 0.06
restore_slice_masters $slice_masters
source [file join [file dirname [info script]] macro_diodes.tcl]
macro_diodes

# SRAM OUTPUTS NEAR THEIR LIMIT
# The SRAM Liberty limits each output to 64 fF, and sign-off's slow corner
# read 1.10 times this extraction on u_line2 A_DOUT[62]. An output above
# 62/1.12 fF here has its diodes moved to where they add the least wire. Once
# the output buffers are in, STA reads the nets about 4.4 fF under the
# extraction, so the threshold is that much higher than it looks.
source [file join [file dirname [info script]] sram_output_diodes.tcl]
set heavy [sram_output_diodes 62e-15 1.12 150 4]

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

dict for {name net} $heavy {
  dict set touched $name $net
}

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $flow_dir/eco/drc.rpt -verbose 1

# ANTENNAS NEAR THE LIMIT
# check_antennas leaves out the Metal1 inside the cells, which the kit's rules
# count, and passed a net at 199.99 that measured 200.7 on the GDS. Every gate
# pin above 90% of a cumulative limit gets a diode beside it, and its net is
# routed again.
set near {}
check_antennas -verbose -report_file $flow_dir/eco/antenna_ratios.rpt
set report [open $flow_dir/eco/antenna_ratios.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^  Pin:\s+(\S+)} $line -> pin_name]} continue
  if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} continue
  if {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
    if {$required > 0 && $ratio > 0.9 * $required} {
      dict set near $pin_name 1
    }
  }
}
close $report

if {[dict size $near]} {
  global_route -start_incremental
  set nets {}
  set added {}
  diode_rows
  foreach pin_name [dict keys $near] {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    lassign [$iterm getAvgXY] found x y
    dict set added [add_diode [$iterm getNet] $x $y $pin_name] 1
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $flow_dir/eco/drc.rpt -verbose 1
}
puts "ECO [dict size $near] gate pins above 90% of an antenna limit, one diode each"

# ANTENNAS
if {[check_antennas]} {
  repair_antennas sg13g2_antennanp
  set map [open $flow_dir/place/slice_map.csv]
  gets $map
  while {[gets $map line] >= 0} {
    [$block findInst [lindex [split $line ,] 0]] setPlacementStatus FIRM
  }
  close $map
  check_placement -verbose
  global_connect
  detailed_route -output_drc $flow_dir/eco/drc.rpt -verbose 1
}
global_connect

write_stage eco

# SLACK AFTER
# Extraction rewrites the router's patches, so it follows the saved database.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $flow_dir/eco/eco.spef
read_spef $flow_dir/eco/eco.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 > $flow_dir/eco/hold_after.rpt
