source [file join [file dirname [info script]] settings.tcl]
load_stage slices

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# GLOBAL PLACEMENT
# The timing-driven placer's trial buffering fails on the 10,000-pin scan
# enable net (RSZ-2008), so the test controls are held out of it. Repair
# buffers them after placement.
set test_nets [get_nets {scan_en scan_mode}]
set_dont_touch $test_nets
global_placement -timing_driven -density $place_density
unset_dont_touch $test_nets

# SCAN CHAINS
# Chains are stitched by location: flops are ordered up and down columns of
# chain_band, west to east, and the core order is cut into equal chains.
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $band}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_scan"]
    $q connect $net
  }
  return $net
}

proc stitch {chain flops} {
  global sync_first
  set block [ord::get_db_block]

  # A chain must not end on a synchronizer's first stage, whose output may
  # feed the next stage only.
  set last [expr {[llength $flops] - 1}]
  set end $last
  while {$end > 0 && [string match $sync_first [plain_name [lindex $flops $end]]]} {
    incr end -1
  }
  if {$end != $last} {
    set flops [concat [lrange $flops 0 $end-1] [lrange $flops $end+1 end] [list [lindex $flops $end]]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set net [output_net $flop]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [$tie_net getITermCount] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $net
  return [llength $flops]
}

set core_flops {}
set axi_flops  {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  switch [clock_port [[$inst findITerm CLK] getNet]] {
    clk     { lappend core_flops $inst }
    aclk    { lappend axi_flops $inst }
    default { error "scan flop [plain_name $inst] has no clock port" }
  }
}

set band [expr {round($chain_band * $dbu)}]
set core_flops [serpentine $core_flops $band]
set core_chains [expr {$scan_chains - 1}]
set chain_lengths {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set stop [expr {([llength $core_flops] * ($chain + 1)) / $core_chains}]
  lappend chain_lengths [stitch $chain [lrange $core_flops $start [expr {$stop - 1}]]]
  set start $stop
}
lappend chain_lengths [stitch $axi_chain [serpentine $axi_flops $band]]
puts "SCAN chains of $chain_lengths flops"
check_constraints

# ELECTRICAL REPAIR
buffer_ports -inputs -outputs
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
if {$reset_pins_per_tie > 1} {
  source [file join [file dirname [info script]] reset_ties.tcl]
  cluster_reset_ties
}
if {$macro_pins_per_tie > 1} {
  source [file join [file dirname [info script]] macro_ties.tcl]
  share_macro_ties
}
estimate_parasitics -placement
set slice_masters [slice_masters]
repair_design
restore_slice_masters $slice_masters

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
global_connect
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies [plain_name $inst]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_supplies]} {
  error "unconnected supply pins: [lrange $open_supplies 0 9]"
}

# SLICES
# Every slice register must still sit on its scripted site.
set moved {}
set map [open $flow_dir/place/slice_map.csv w]
puts $map "instance,x,y,orientation"
set scripted [open $flow_dir/slices/slice_map.csv]
gets $scripted
while {[gets $scripted line] >= 0} {
  lassign [split $line ,] name x y orient
  set inst [$block findInst $name]
  lassign [$inst getLocation] at_x at_y
  set at_x [expr {$at_x / double($dbu)}]
  set at_y [expr {$at_y / double($dbu)}]
  if {abs($at_x - $x) > 0.001 || abs($at_y - $y) > 0.001 || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
  puts $map [join [list $name $at_x $at_y [$inst getOrient]] ,]
}
close $scripted
close $map
if {[llength $moved]} {
  error "slice registers off their sites: [lrange $moved 0 9]"
}

# TIMING
estimate_parasitics -placement
set report [open $flow_dir/place/timing.rpt w]

proc logic_levels {path_end} {
  set levels 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [$pin is_driver]} {
      incr levels
    }
  }
  return [expr {max(0, $levels - 1)}]
}

# Path ends are read out before the next search, which frees them.
foreach clock {clk aclk} {
  set worst [get_property [lindex [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] -sort_by_slack] 0] slack]
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path_end slack]
    set total [expr {$total + $slack}]
    incr failing
  }
  set line [format "%-5s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" $clock $worst $total $failing]
  puts $line
  puts $report $line
}

puts $report "\nTen worst setup paths at the slow corner\n"
puts $report [format "%-60s %-60s %8s %6s" start end slack levels]
set worst_paths [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $worst_paths 0 9] {
  puts $report [format "%-60s %-60s %8.3f %6d" \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [get_property $path_end slack] [logic_levels $path_end]]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded > $flow_dir/place/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/place/electrical.rpt
report_design_area

write_stage place
