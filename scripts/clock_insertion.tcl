source [file join [file dirname [info script]] .. flow settings.tcl]

set database        $flow_dir/final/$design.odb
set insertion_limit 2.7
set skew_limit      0.6
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
}
if {[info exists ::env(INSERTION_LIMIT)] && $::env(INSERTION_LIMIT) ne ""} {
  set insertion_limit $::env(INSERTION_LIMIT)
}
if {[info exists ::env(SKEW_LIMIT)] && $::env(SKEW_LIMIT) ne ""} {
  set skew_limit $::env(SKEW_LIMIT)
}

# CORNER
# The limits hold at the slow corner. CLOCK_CORNER=fast reports the insertion
# that the chip balances against at the fast corner, and checks nothing.
set corner slow
if {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne ""} {
  set corner $::env(CLOCK_CORNER)
}
set_thread_count $::env(THREADS)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set_parasitics
if {$routed} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  set spef [file tempfile spef_path .spef]
  close $spef
  write_spef $spef_path
  read_spef $spef_path
  file delete $spef_path
  set source "extracted from the routing"
} else {
  estimate_parasitics -placement
  set source "estimated from placement"
}
puts "parasitics $source"

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# SINKS
set sinks [all_registers -clock clk -edge_triggered -clock_pins]
set sram_count 0
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [$inst getName] 1
  }
}
foreach pin $sinks {
  if {[dict exists $srams [get_full_name [$pin instance]]]} {
    incr sram_count
  }
}
set flop_count [expr {[llength $sinks] - $sram_count}]

# INSERTION AND SKEW
# The SDC's OCV derates stay on. Insertion is the late arrival, and the skew
# of a pair of sinks is the late arrival at one less the early arrival at the
# other, less the derate difference on the clock path that they share.
set arrivals {}
set missing {}
foreach pin $sinks {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e10 || abs($early) > 1e10} {
    lappend missing [get_full_name $pin]
  } else {
    lappend arrivals [list $late $early [get_full_name $pin] $pin]
  }
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals end] latest - last_pin
set total 0.0
foreach entry $arrivals {
  set total [expr {$total + [lindex $entry 0]}]
}
set late_min  [lindex $arrivals 0 0]
set late_mean [expr {$total / [llength $arrivals]}]
set early_min [lindex [lsort -real -index 1 $arrivals] 0 1]

# CLOCK TREE
# Each sink is followed up its clock net through buffers, inverters and clock
# gates to the clock port. A node is a driver pin, and the credit of a node is
# its late less its early arrival, the smaller of rise and fall.
set tree_faults {}
set parent [dict create]
set credit [dict create]
set node_pins [dict create]

proc clock_input {inst} {
  set cell [get_property $inst ref_name]
  if {[string match "sg13g2_slgcp_*" $cell]} {
    set wanted CLK
  } elseif {[string match "sg13g2_buf_*" $cell] || [string match "sg13g2_inv_*" $cell] || [string match "sg13g2_dlygate*" $cell]} {
    set wanted A
  } else {
    return ""
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq $wanted} {
      return $pin
    }
  }
  return ""
}

proc node_credit {pin} {
  set rise [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
  set fall [expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_min_fall]}]
  return [expr {min($rise, $fall)}]
}

# driver_node LOAD_PIN: the node that drives the net of a load pin, or "" at a fault
proc driver_node {load} {
  global tree_faults node_pins
  set net [get_nets -of_objects $load]
  if {[llength [get_ports -quiet -of_objects $net]]} {
    return "port"
  }
  set drivers {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    }
  }
  if {[llength $drivers] != 1} {
    lappend tree_faults "[llength $drivers] drivers on the clock net of [get_full_name $load]"
    return ""
  }
  set driver [lindex $drivers 0]
  set name [get_full_name $driver]
  dict set node_pins $name $driver
  return $name
}

dict set credit port 0.0
set leaf_parent [dict create]
foreach entry $arrivals {
  lassign $entry - - pin_name pin
  set node [driver_node $pin]
  if {$node eq ""} {
    continue
  }
  dict set leaf_parent $pin_name $node
  while {$node ne "port" && ![dict exists $parent $node]} {
    set inst [[dict get $node_pins $node] instance]
    set input [clock_input $inst]
    if {$input eq ""} {
      lappend tree_faults "clock path through [get_property $inst ref_name] at [get_full_name $inst]"
      dict set parent $node port
      break
    }
    dict set credit $node [node_credit [dict get $node_pins $node]]
    set up [driver_node $input]
    if {$up eq ""} {
      dict set parent $node port
      break
    }
    dict set parent $node $up
    set node $up
  }
}

# Depth of each node, so that subtrees are folded from the sinks upward
set depth [dict create port 0]
proc node_depth {node} {
  global depth parent
  if {![dict exists $depth $node]} {
    dict set depth $node [expr {[node_depth [dict get $parent $node]] + 1}]
  }
  return [dict get $depth $node]
}
foreach node [dict keys $parent] {
  node_depth $node
}

# SKEW OVER PAIRS
# Every child of a node (a sink or a subtree) carries its latest late and
# earliest early arrival. The worst pair that parts at a node takes the latest
# of one child against the earliest of another.
set children [dict create]
foreach entry $arrivals {
  lassign $entry late early pin_name
  if {[dict exists $leaf_parent $pin_name]} {
    dict lappend children [dict get $leaf_parent $pin_name] [list $late $early $pin_name $pin_name]
  }
}
set order {}
dict for {node level} $depth {
  lappend order [list $level $node]
}
set skew -1e9
set skew_pair {}
set skew_credit 0.0
foreach item [lsort -integer -decreasing -index 0 $order] {
  set node [lindex $item 1]
  if {![dict exists $children $node]} {
    continue
  }
  set kids [dict get $children $node]
  set by_late  [lsort -real -decreasing -index 0 $kids]
  set by_early [lsort -real -index 1 $kids]
  if {[llength $kids] >= 2} {
    set high [lindex $by_late 0]
    set low  [lindex $by_early 0]
    if {$high eq $low} {
      set first  [expr {[lindex $high 0] - [lindex $by_early 1 1]}]
      set second [expr {[lindex $by_late 1 0] - [lindex $low 1]}]
      if {$first >= $second} {
        set low [lindex $by_early 1]
      } else {
        set high [lindex $by_late 1]
      }
    }
    set node_skew [expr {[lindex $high 0] - [lindex $low 1] - [dict get $credit $node]}]
    if {$node_skew > $skew} {
      set skew $node_skew
      set skew_pair [list [lindex $high 2] [lindex $low 3]]
      set skew_credit [dict get $credit $node]
    }
  }
  if {$node ne "port"} {
    set high [lindex $by_late 0]
    set low  [lindex $by_early 0]
    dict lappend children [dict get $parent $node] [list [lindex $high 0] [lindex $low 1] [lindex $high 2] [lindex $low 3]]
  }
}

# NOMINAL ARRIVALS
# The chip balances against the mean arrival without derates.
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set nominal {}
foreach entry $arrivals {
  lappend nominal [get_property [lindex $entry 3] arrival_max_rise]
}
set nominal [lsort -real $nominal]
set nominal_total 0.0
foreach arrival $nominal {
  set nominal_total [expr {$nominal_total + $arrival}]
}

# AXI CLOCK
set axi_sinks [all_registers -clock aclk -edge_triggered -clock_pins]
set axi_arrivals {}
foreach pin $axi_sinks {
  lappend axi_arrivals [get_property $pin arrival_max_rise]
}
set axi_arrivals [lsort -real $axi_arrivals]
set axi_total 0.0
foreach arrival $axi_arrivals {
  set axi_total [expr {$axi_total + $arrival}]
}

# REPORT
puts "corner      $corner"
puts [format "sinks       %d flops, %d SRAM clock pins" $flop_count $sram_count]
puts [format "nominal     min %.3f  mean %.3f  max %.3f ns" [lindex $nominal 0] \
  [expr {$nominal_total / [llength $nominal]}] [lindex $nominal end]]
puts [format "late        min %.3f  mean %.3f  max %.3f ns (insertion)" $late_min $late_mean $latest]
puts [format "early       min %.3f ns" $early_min]
puts [format "skew        %.3f ns, common path credit %.3f ns" $skew $skew_credit]
puts "skew pair   late [lindex $skew_pair 0]"
puts "            early [lindex $skew_pair 1]"
puts "latest      $last_pin"
puts [format "aclk        %d flops, nominal min %.3f  mean %.3f  max %.3f ns" [llength $axi_arrivals] \
  [lindex $axi_arrivals 0] [expr {$axi_total / [llength $axi_arrivals]}] [lindex $axi_arrivals end]]
foreach entry $arrivals {
  if {[dict exists $srams [file dirname [lindex $entry 2]]]} {
    puts [format "sram        late %.3f  early %.3f %s" {*}[lrange $entry 0 2]]
  }
}
foreach fault [lrange $tree_faults 0 9] {
  puts "tree        $fault"
}

# Late arrival histogram in 100 ps bins
set bins {}
foreach entry $arrivals {
  dict incr bins [expr {int(floor([lindex $entry 0] * 10))}]
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "  %.1f ns  %d" [expr {$bin / 10.0}] [dict get $bins $bin]]
}

# GATED FLOPS
# A flop is gated when its clock net, followed up through clock buffers,
# reaches a clock gate before the clock port.
set gated 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match "sg13g2_*df*" [$master getName]]} {
    continue
  }
  incr flops
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_master [[$driver getInst] getMaster]
    if {[$driver_master getName] eq "sg13g2_slgcp_1"} {
      incr gated
      break
    }
    if {![string match "sg13g2_buf_*" [$driver_master getName]] && ![string match "sg13g2_inv_*" [$driver_master getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
puts [format "gated       %d of %d flops (%.1f%%) behind a clock gate" $gated $flops [expr {100.0 * $gated / $flops}]]

# RESULT
if {$corner ne "slow"} {
  puts "corner $corner reported, limits not checked"
  exit 0
}
set faults {}
if {$sram_count == 0 || $flop_count == 0} {
  lappend faults "no flop or SRAM clock pin found on clk"
}
if {[llength $missing]} {
  lappend faults "[llength $missing] sinks without a clock arrival, first [lindex $missing 0]"
}
if {[llength $tree_faults]} {
  lappend faults "[llength $tree_faults] faults in the clock tree walk, first [lindex $tree_faults 0]"
}
if {[llength $skew_pair] != 2} {
  lappend faults "no pair of sinks found for the skew"
}
if {$latest > $insertion_limit} {
  lappend faults [format "insertion %.3f ns above %.3f ns at %s" $latest $insertion_limit $last_pin]
}
if {$skew > $skew_limit} {
  lappend faults [format "skew %.3f ns above %.3f ns between %s and %s" $skew $skew_limit {*}$skew_pair]
}
if {[llength $faults]} {
  puts "FAIL clock_insertion: [join $faults {; }]"
  exit 1
}
puts "PASS clock_insertion"
