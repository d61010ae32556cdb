source [file join [file dirname [info script]] settings.tcl]
load_stage place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set trunk_buffer sg13g2_buf_16
set node_buffer  sg13g2_buf_16
set leaf_buffer  sg13g2_buf_8
set delay_buffer $clock_delay_buffer
set trunk_stages 5
set clock_fanout 8                     ;# Liberty's fanout limit, clocks included
set skew_target  0.35                  ;# ns, spread left after balancing
set wide_gate    256
set leaf_span    120.0                 ;# um, widest group on a leaf buffer

# A leaf of eight flops on sg13g2_buf_16, with 2.5 times its radius in wire
# and all of its load behind the path to the farthest flop, reaches 120 ps of
# clock slew at the slow corner with 1.12 times the extracted capacitance at
# about 215 um. Leaves are held to 200 um, which leaves 30 ps under the 150 ps
# limit at the slow corner and more at the typical one.
set leaf_radius  200.0                 ;# um, farthest sink from a leaf's centroid

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
}

# Pin position, which for an SRAM lies on its edge, far from the centre.
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# New clock buffer centred on a point inside the core; legalised later.
proc clock_buffer {master name x y} {
  global block core
  set cell [[ord::get_db] findMaster $master]
  set x [expr {max([$core xMin], min([$core xMax] - [$cell getWidth], $x - [$cell getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$cell getHeight], $y - [$cell getHeight] / 2))}]
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}

# A net named like its driver reads in SPEF as that instance's pin, which
# drops the net's parasitics, so clock nets carry a suffix.
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Bisection of points {x y item} into count groups of near-equal size.
proc split_groups {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set first [expr {$count / 2}]
  set cut [expr {int(round([llength $sorted] * double($first) / $count))}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Nearest-centroid moves between bisected groups, which shorten the long arms
# that a straight cut leaves. A point moves only into a group with room and
# otherwise stays, because filling groups to capacity in order of distance
# pushes the last points into whichever group is still open, however far.
proc refine_groups {groups capacity} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set centres [lmap group $groups {centroid $group}]
    set moves {}
    set index 0
    foreach group $groups {
      foreach point $group {
        lassign $point x y key
        set own [lindex $centres $index]
        set start [expr {abs($x - [lindex $own 0]) + abs($y - [lindex $own 1])}]
        set nearest $start
        set best $index
        set other 0
        foreach centre $centres {
          set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
          if {$distance < $nearest} {
            set nearest $distance
            set best $other
          }
          incr other
        }
        if {$best != $index} {
          lappend moves [list [expr {$start - $nearest}] $index $best $key]
        }
      }
      incr index
    }

    set sizes [lmap group $groups {llength $group}]
    set targets {}
    foreach move [lsort -real -decreasing -index 0 $moves] {
      lassign $move gain from to key
      if {[lindex $sizes $to] >= $capacity} continue
      lset sizes $to [expr {[lindex $sizes $to] + 1}]
      lset sizes $from [expr {[lindex $sizes $from] - 1}]
      dict set targets $key $to
    }
    if {![dict size $targets]} {
      break
    }

    set next [lrepeat [llength $groups] {}]
    set index 0
    foreach group $groups {
      foreach point $group {
        set to $index
        if {[dict exists $targets [lindex $point 2]]} {
          set to [dict get $targets [lindex $point 2]]
        }
        lset next $to end+1 $point
      }
      incr index
    }
    set groups [lmap group $next {if {[llength $group]} {set group} else continue}]
  }
  return $groups
}

proc span_um {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$span / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc radius_um {points} {
  lassign [centroid $points] x y
  set radius 0.0
  foreach point $points {
    set radius [expr {max($radius, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
  }
  return [expr {$radius / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A leaf whose sinks lie on two sides of an SRAM is routed around it, since
# the macro blocks Metal1 to Metal4, so such a group is split as if too wide.
proc crosses_macro {points} {
  global macro_boxes
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_low  [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low  [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  foreach box $macro_boxes {
    lassign $box box_x_low box_y_low box_x_high box_y_high
    if {min($x_high, $box_x_high) > max($x_low, $box_x_low) && min($y_high, $box_y_high) > max($y_low, $box_y_low)} {
      return 1
    }
  }
  return 0
}

proc fits_leaf {points} {
  global leaf_radius
  return [expr {[radius_um $points] <= $leaf_radius && ![crosses_macro $points]}]
}

# Leaf groups of at most clock_fanout sinks. Bisection by count cuts the sinks
# into parts of a few leaves, and where bounded, each part takes more groups
# until every group fits.
proc leaf_groups {points bounded} {
  global clock_fanout
  set count [llength $points]
  if {$count > $clock_fanout * $clock_fanout} {
    set capacity $clock_fanout
    while {$capacity * $clock_fanout < $count} {
      set capacity [expr {$capacity * $clock_fanout}]
    }
    set groups {}
    foreach part [refine_groups [split_groups $points [expr {int(ceil(double($count) / $capacity))}]] $capacity] {
      lappend groups {*}[leaf_groups $part $bounded]
    }
    return $groups
  }
  for {set parts [expr {int(ceil(double($count) / $clock_fanout))}]} {$parts < $count} {incr parts} {
    set groups [refine_groups [split_groups $points $parts] $clock_fanout]
    set misfits [lmap group $groups {if {!$bounded || [fits_leaf $group]} continue else {set group}}]
    if {![llength $misfits]} {
      return $groups
    }
  }
  return [lmap point $points {list $point}]
}

# Nodes above the leaves: leaves are split into at most clock_fanout groups,
# each with a buffer at its centroid, until a group is a single leaf.
proc build_nodes {net leaves prefix} {
  global clock_fanout node_buffer leaf_buffer leaf_span leaf_count
  set count [llength $leaves]
  if {$count <= $clock_fanout} {
    set index 0
    foreach leaf $leaves {
      set group [lindex $leaf 3]
      set master $node_buffer
      if {[span_um $group] < $leaf_span} {
        set master $leaf_buffer
      }
      set buffer [clock_buffer $master ${prefix}_$index {*}[lrange $leaf 0 1]]
      set child [clock_net ${prefix}_$index]
      move_loads [lmap point $group {lindex $point 2}] $child
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $child
      incr leaf_count
      incr index
    }
    return
  }
  set capacity 1
  while {$capacity * $clock_fanout < $count} {
    set capacity [expr {$capacity * $clock_fanout}]
  }
  set index 0
  foreach group [refine_groups [split_groups $leaves [expr {int(ceil(double($count) / $capacity))}]] $capacity] {
    lassign [centroid $group] x y
    set buffer [clock_buffer $node_buffer ${prefix}_$index $x $y]
    set child [clock_net ${prefix}_$index]
    foreach leaf $group {
      move_loads [lmap point [lindex $leaf 3] {lindex $point 2}] $child
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $child
    build_nodes $child $group ${prefix}_$index
    incr index
  }
}

# Tree below a driven net. A net whose sinks fit one leaf drives them itself,
# and every other sink sits below a leaf buffer at the same depth.
proc build_tree {net sinks prefix {bounded 1}} {
  set groups [leaf_groups [lmap iterm $sinks {concat [iterm_xy $iterm] [list $iterm]}] $bounded]
  if {[llength $groups] == 1} {
    return
  }
  set leaves {}
  set index 0
  foreach group $groups {
    lassign [centroid $group] x y
    lappend leaves [list [expr {int($x)}] [expr {int($y)}] $index $group]
    incr index
  }
  build_nodes $net $leaves $prefix
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}

# CLOCK GATES
# Each gate moves to the centroid of its registers, since the placer leaves
# some of them beside their enable logic, up to 1.2 mm from the registers.
set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend gates $inst
    set points [lmap iterm [clock_loads [[$inst findITerm GCLK] getNet]] {iterm_xy $iterm}]
    lassign [centroid $points] x y
    $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y - [[$inst getMaster] getHeight] / 2)}]
  }
}

# TRUNK
# Buffers in a straight line from the clk pin to the centroid of the core
# clock's sinks, so that the tree starts at the centre of its load.
set sum_x 0.0
set sum_y 0.0
set sinks [all_registers -clock clk -edge_triggered -clock_pins]
foreach pin $sinks {
  set box [[$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set centre_x [expr {$sum_x / [llength $sinks]}]
set centre_y [expr {$sum_y / [llength $sinks]}]

set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]

set net [$block findNet clk]
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set fraction [expr {($stage + 1.0) / $trunk_stages}]
  set buffer [clock_buffer $trunk_buffer clk_trunk_$stage \
    [expr {$pin_x + $fraction * ($centre_x - $pin_x)}] [expr {$pin_y + $fraction * ($centre_y - $pin_y)}]]
  set next [clock_net clk_trunk_$stage]
  move_loads [clock_loads $net] $next
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $next
  set net $next
}
set tap $net
set tap_box [[$block findInst clk_trunk_[expr {$trunk_stages - 1}]] getBBox]
set tap_xy [list [expr {([$tap_box xMin] + [$tap_box xMax]) / 2}] [expr {([$tap_box yMin] + [$tap_box yMax]) / 2}]]
puts [format "CTS trunk of %d stages to %.1f %.1f um" $trunk_stages [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]

# CORE TREES
# SRAM outlines, less the 5 um edge band that holds their clock pins
set macro_boxes {}
set band [expr {5 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] + $band}] [expr {[$box yMin] + $band}] \
                              [expr {[$box xMax] - $band}] [expr {[$box yMax] - $band}]]
  }
}
set leaf_count 0

# The tap drives the root of the free flops' tree and, one level less deep,
# the groups of clock gates and SRAMs, which have the gated trees below them.
# Gates of over wide_gate registers, whose own trees are deepest, hang on the
# tap itself.
set free_loads {}
set gate_loads {}
foreach iterm [clock_loads $tap] {
  set inst [$iterm getInst]
  if {[is_gate $inst] && [llength [clock_loads [[$inst findITerm GCLK] getNet]]] > $wide_gate} {
    continue
  } elseif {[is_gate $inst] || [[$inst getMaster] isBlock]} {
    lappend gate_loads $iterm
  } else {
    lappend free_loads $iterm
  }
}
set buffer [clock_buffer $node_buffer clk_free {*}$tap_xy]
set root [clock_net clk_free]
move_loads $free_loads $root
[$buffer findITerm A] connect $tap
[$buffer findITerm X] connect $root
build_tree $root $free_loads clk_free

# Gates and SRAMs are grouped by count alone. Bounded groups would give the
# tap more than clock_fanout loads, and their clock pins are held to no slew
# limit of their own, while the gated trees below keep the bound.
build_tree $tap $gate_loads clk_gates 0
puts "CTS [llength $free_loads] free flops, [llength $gate_loads] gates and SRAMs"

# GATED TREES
# A gate drives one buffer beside it, and the gated tree hangs below that.
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set loads [clock_loads $output]
  set name [string map {. _ [ _ ] _} [plain_name $gate]]_root
  set buffer [clock_buffer $node_buffer $name {*}[iterm_xy [$gate findITerm GCLK]]]
  set root [clock_net $name]
  move_loads $loads $root
  [$buffer findITerm A] connect $output
  [$buffer findITerm X] connect $root
  build_tree $root $loads $name
}

# AXI CLOCK
set aclk [$block findNet aclk]
set loads [clock_loads $aclk]
set pin_box [[$block findBTerm aclk] getBBox]
set buffer [clock_buffer $node_buffer aclk_root [$pin_box xMin] [$pin_box yMax]]
set root [clock_net aclk_root]
move_loads $loads $root
[$buffer findITerm A] connect $aclk
[$buffer findITerm X] connect $root
build_tree $root $loads aclk_root
puts "CTS $leaf_count leaf buffers within $leaf_radius um"

global_connect
detailed_placement

# BALANCING
# Gated registers sit two stages deeper than free ones, and the SRAMs one
# stage less. Each early subtree gets buffers at its root, top down, until
# its earliest sink is within skew_target of the latest.
proc is_node {inst} {
  return [expr {[is_gate $inst] || [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc output_net {inst} {
  return [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "X"}]] getNet]
}

# Spans are cached by a full pass before any edit, since each read after an
# edit would time the whole design again.
proc subtree_span {iterm} {
  global span
  set inst [$iterm getInst]
  if {![is_node $inst]} {
    set key [$inst getName]/[[$iterm getMTerm] getName]
    if {![info exists span($key)]} {
      set arrival [get_property [sta_pin $iterm] arrival_max_rise]
      set span($key) [list $arrival $arrival]
    }
    return $span($key)
  }
  set key [$inst getName]
  if {![info exists span($key)]} {
    set low 1e9
    set high -1e9
    foreach load [clock_loads [output_net $inst]] {
      lassign [subtree_span $load] load_low load_high
      set low  [expr {min($low, $load_low)}]
      set high [expr {max($high, $load_high)}]
    }
    set span($key) [list $low $high]
  }
  return $span($key)
}

proc delay_chain {iterm count} {
  global delay_buffer delay_count
  lassign [iterm_xy $iterm] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set name clk_delay_[incr delay_count]
    set buffer [clock_buffer $delay_buffer $name $x $y]
    set next [clock_net $name]
    move_loads [list $iterm] $next
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
  }
}

proc balance {net added latest window step} {
  foreach load [clock_loads $net] {
    lassign [subtree_span $load] low high
    set low  [expr {$low + $added}]
    set high [expr {$high + $added}]
    set count 0
    if {$low < $latest - $window} {
      set count [expr {min(int(floor(($latest - $high) / $step)), int(ceil(($latest - $window - $low) / $step)))}]
      if {$count > 0} {
        delay_chain $load $count
      }
    }
    set inst [$load getInst]
    if {[is_node $inst]} {
      balance [output_net $inst] [expr {$added + max($count, 0) * $step}] $latest $window $step
    }
  }
}

# Latencies are read from a global route, since the placement estimate
# charges long clock nets at Metal2 resistance and misjudges them by up to
# 0.2 ns against their routes on Metal4 and Metal5.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set delay_count 0
set_propagated_clock [all_clocks]
foreach round {1 2 3} {
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  array unset span
  foreach root [list $tap $aclk] {
    set low 1e9
    set high -1e9
    foreach load [clock_loads $root] {
      lassign [subtree_span $load] load_low load_high
      set low  [expr {min($low, $load_low)}]
      set high [expr {max($high, $load_high)}]
    }
    dict set latest $root $high
    puts [format "CTS round %d %s sinks from %.3f to %.3f ns" $round [$root getName] $low $high]
  }
  foreach root [list $tap $aclk] {
    balance $root 0.0 [dict get $latest $root] $skew_target $clock_delay_step
  }
  puts "CTS $delay_count delay buffers"
  detailed_placement
}

# Clock buffers stay where balancing left them.
foreach inst [$block getInsts] {
  if {[is_node $inst] && ![is_gate $inst] && [[output_net $inst] getSigType] eq "CLOCK"} {
    $inst setPlacementStatus FIRM
  }
}

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
check_constraints
estimate_parasitics -placement

# TIMING REPAIR
set slice_masters [slice_masters]
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100
source [file join [file dirname [info script]] sram_branches.tcl]
repair_timing -hold -hold_margin 0.05
restore_slice_masters $slice_masters
detailed_placement
check_placement -verbose
global_connect

# SLICES
set moved {}
set map [open $flow_dir/place/slice_map.csv]
gets $map
while {[gets $map line] >= 0} {
  lassign [split $line ,] name x y orient
  set inst [$block findInst $name]
  lassign [$inst getLocation] at_x at_y
  if {abs($at_x / double($dbu) - $x) > 0.001 || abs($at_y / double($dbu) - $y) > 0.001 || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
}
close $map
if {[llength $moved]} {
  error "slice registers off their sites: [lrange $moved 0 9]"
}

# REPORTS
file mkdir $flow_dir/cts
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded > $flow_dir/cts/paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded > $flow_dir/cts/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/cts/electrical.rpt
report_design_area

write_stage cts
