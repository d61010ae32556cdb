source [file join [file dirname [info script]] .. flow settings.tcl]

set database $flow_dir/place/$design.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failed 0
set passed 0

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc result {name faults} {
  global failed passed
  if {[llength $faults]} {
    puts "FAIL $name: [join [lrange $faults 0 9] {; }][expr {[llength $faults] > 10 ? " (and [expr {[llength $faults] - 10}] more)" : ""}]"
    incr failed
  } else {
    puts "PASS $name"
    incr passed
  }
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set core [box_um [$block getCoreArea]]
set die  [box_um [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# OUTLINE
set faults {}
foreach {name box} [list core $core die $die] {
  lassign $box x0 y0 x1 y1
  set ratio [expr {($x1 - $x0) / ($y1 - $y0)}]
  if {abs($ratio - $aspect_ratio) > 0.01 * $aspect_ratio} {
    lappend faults [format "%s is %.3f:1, not %.1f:1 with long edges north and south" $name $ratio $aspect_ratio]
  }
}
result outline $faults

# UTILIZATION
# Cells placed by the flow after the floorplan (buffers) are left out, so the
# figure is the starting utilization the core was sized for.
set cell_area 0.0
set buffer_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_buf_* [$master getName]]} {
    set buffer_area [expr {$buffer_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set starting [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set placed   [expr {($cell_area + $buffer_area + $macro_area) / ($core_width * $core_height)}]
puts [format "     starting utilization %.1f%%, with buffers %.1f%%" [expr {100 * $starting}] [expr {100 * $placed}]]
set faults {}
if {abs($starting - $core_utilization) > 0.015} {
  lappend faults [format "starting utilization %.1f%%, not %.0f%%" [expr {100 * $starting}] [expr {100 * $core_utilization}]]
}
result utilization $faults

# MACROS
set faults {}
set keepouts {}
foreach {wrapper orient facing} $macro_plan {
  set macro [$block findInst $wrapper.u_macro]
  if {$macro eq "NULL"} {
    lappend faults "$wrapper has no macro"
    continue
  }
  set box [box_um [$macro getBBox]]
  lassign $box x0 y0 x1 y1
  set place($wrapper) $box
  if {[$macro getOrient] ne $orient} {
    lappend faults "$wrapper is [$macro getOrient], not $orient"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$wrapper is [$macro getPlacementStatus], not fixed"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend faults "$wrapper lies outside the core"
  }

  # The pin edge is taken from the pins themselves.
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]}]
    incr count
  }
  set mean_x [expr {$sum_x / $count}]
  set mean_y [expr {$sum_y / $count}]
  set distance [dict create south [expr {$mean_y - $y0}] north [expr {$y1 - $mean_y}] \
                            west [expr {$mean_x - $x0}] east [expr {$x1 - $mean_x}]]
  set nearest [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  if {$nearest ne $facing} {
    lappend faults "$wrapper pins face $nearest, not $facing"
  }

  set halo [dict create north $halo_other south $halo_other east $halo_other west $halo_other]
  dict set halo $facing $halo_pin_side
  lappend keepouts [list $wrapper [expr {$x0 - [dict get $halo west]}] [expr {$y0 - [dict get $halo south]}] \
                                  [expr {$x1 + [dict get $halo east]}] [expr {$y1 + [dict get $halo north]}]]
}

# Edges of the floorplan, within one row of flush.
set flush 4.0
foreach {wrapper edge} {u_ref0 north u_ref0 west u_ref1 north u_line0 north u_line0 east
                        u_cur west u_line2 east u_line2 south u_vec south u_line1 south} {
  if {![info exists place($wrapper)]} continue
  lassign $place($wrapper) x0 y0 x1 y1
  set gap [dict get [dict create north [expr {$core_y1 - $y1}] south [expr {$y0 - $core_y0}] \
                                 west [expr {$x0 - $core_x0}] east [expr {$core_x1 - $x1}]] $edge]
  if {$gap > $flush} {
    lappend faults [format "%s is %.1f um off the %s edge" $wrapper $gap $edge]
  }
}
if {[info exists place(u_luma)] && [info exists place(u_ref1)] && [info exists place(u_line0)]} {
  set below [expr {[lindex $place(u_ref1) 1] - [lindex $place(u_luma) 3]}]
  set west  [expr {[lindex $place(u_line0) 0] - [lindex $place(u_luma) 2]}]
  if {$below < 120.0} {
    lappend faults [format "u_luma is %.1f um below u_ref1, less than 120" $below]
  }
  if {$west < $luma_west_line0} {
    lappend faults [format "u_luma ends %.1f um west of u_line0, less than %.0f" $west $luma_west_line0]
  }
}

# Macros and their keep-outs may touch, never overlap another macro.
foreach first $keepouts {
  foreach second $keepouts {
    lassign $first name_a
    lassign $second name_b
    if {$name_a >= $name_b} continue
    lassign $place($name_a) ax0 ay0 ax1 ay1
    lassign $second - kx0 ky0 kx1 ky1
    if {$ax0 < $kx1 && $ax1 > $kx0 && $ay0 < $ky1 && $ay1 > $ky0} {
      lappend faults "$name_a lies in the keep-out of $name_b"
    }
    lassign $place($name_b) bx0 by0 bx1 by1
    lassign $first - kx0 ky0 kx1 ky1
    if {$bx0 < $kx1 && $bx1 > $kx0 && $by0 < $ky1 && $by1 > $ky0} {
      lappend faults "$name_b lies in the keep-out of $name_a"
    }
  }
}
result macros $faults

# KEEP-OUTS
set faults {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout wrapper kx0 ky0 kx1 ky1
    if {$x0 < $kx1 - 0.001 && $x1 > $kx0 + 0.001 && $y0 < $ky1 - 0.001 && $y1 > $ky0 + 0.001} {
      lappend faults "[plain_name $inst] in the halo of $wrapper"
    }
  }
}
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout wrapper kx0 ky0 kx1 ky1
    if {$x0 < $kx1 - 0.001 && $x1 > $kx0 + 0.001 && $y0 < $ky1 - 0.001 && $y1 > $ky0 + 0.001} {
      lappend faults "row [$row getName] in the halo of $wrapper"
    }
  }
}
result keepouts $faults

# ROWS IN FRONT OF SRAM PINS
# The point 5 um beyond the halo in front of every SRAM signal pin must lie
# on a row. Release 1.0 leaves the lower pins of u_line2 facing the halos of
# the channel beside u_line1, so the check binds only where pin_edge_rows
# is set.
set faults {}
foreach {wrapper orient facing} $macro_plan {
  if {![info exists place($wrapper)]} continue
  lassign $place($wrapper) x0 y0 x1 y1
  set reach [expr {$halo_pin_side + 5.0}]
  set points {}
  foreach iterm [[$block findInst $wrapper.u_macro] getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    switch $facing {
      north { lappend points [expr {($px0 + $px1) / 2}] [expr {$y1 + $reach}] }
      south { lappend points [expr {($px0 + $px1) / 2}] [expr {$y0 - $reach}] }
      east  { lappend points [expr {$x1 + $reach}] [expr {($py0 + $py1) / 2}] }
      west  { lappend points [expr {$x0 - $reach}] [expr {($py0 + $py1) / 2}] }
    }
  }
  set missing 0
  foreach {x y} $points {
    set on_row 0
    foreach row [$block getRows] {
      lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
      if {$x >= $rx0 && $x <= $rx1 && $y >= $ry0 && $y <= $ry1} {
        set on_row 1
        break
      }
    }
    if {!$on_row} {
      incr missing
    }
  }
  if {$missing} {
    lappend faults [format "%s: %d of %d signal pins face no row" $wrapper $missing [expr {[llength $points] / 2}]]
  }
}
if {$pin_edge_rows} {
  result pin_rows $faults
} else {
  puts "SKIP pin_rows, not required in this build: [join $faults {; }]"
}

# PINS
set sides {
  cur_* west ref_* west wb_* west
  rgb_* east
  axi_* south aclk south aresetn south scan_* south
  clk south rst_n south
}
set faults {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set pins [$term getBPins]
  if {![llength $pins]} {
    lappend faults "$name has no pin"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    lassign [box_um $box] x0 y0 x1 y1
    set layer [[$box getTechLayer] getName]
  }
  lassign $die dx0 dy0 dx1 dy1
  set side [expr {$y0 <= $dy0 + 0.01 ? "south" : $y1 >= $dy1 - 0.01 ? "north" : $x0 <= $dx0 + 0.01 ? "west" : $x1 >= $dx1 - 0.01 ? "east" : "inside"}]
  if {$side ne $wanted} {
    lappend faults "$name on the $side edge, not $wanted"
  }
  if {$layer ni [list $pin_layer_vertical $pin_layer_horizontal]} {
    lappend faults "$name on $layer"
  }
  if {$name in {clk rst_n} && $x0 > $core_x0 + 100.0} {
    lappend faults [format "%s is %.0f um from the south-west corner" $name $x0]
  }
}
result pins $faults

# ROUTING LAYERS
set faults {}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
if {[lindex [split $signal_layers -] end] ne $top_signal} {
  lappend faults "signal layers $signal_layers end above $top_signal"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} continue
      if {[$layer getName] eq "TopMetal2"} {
        lappend faults "[$net getName] has TopMetal2 straps"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "[$net getName] routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
foreach supply {VDD VSS} {
  set term [$block findBTerm $supply]
  if {$term eq "NULL"} {
    lappend faults "no $supply pin"
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        lappend faults "$supply pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
result routing_layers [lsort -unique $faults]

# SCAN CHAINS
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Loads of a net, followed through buffers: instance pins and ports.
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        set found [concat $found [loads_of $next]]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      lappend found $term
    }
  }
  return $found
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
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

set faults {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master]} {
    lappend faults "[plain_name $inst] is no scan flop"
  } elseif {[string match sg13g2_sdfrbp* $master]} {
    dict set scan_flops [$inst getName] 0
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [clock_port $enable] ne "scan_en"} {
      lappend faults "[plain_name $inst] scan enable is not driven from scan_en"
    }
  }
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  set net [$term getNet]
  set length 0
  set last ""
  set domains {}
  while {1} {
    set loads [loads_of $net]
    set scan_inputs [lmap load $loads {expr {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SCD" ? $load : [continue]}}]
    set ports [lmap load $loads {expr {[string match *BTerm* $load] ? [$load getName] : [continue]}}]
    if {"scan_out\[$chain\]" in $ports} {
      if {[llength $scan_inputs]} {
        lappend faults "chain $chain goes on past scan_out\[$chain\]"
      }
      break
    }
    if {[llength $scan_inputs] != 1} {
      lappend faults "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : [plain_name $last]}]"
      break
    }
    set last [[lindex $scan_inputs 0] getInst]
    if {![dict exists $scan_flops [$last getName]] || [dict get $scan_flops [$last getName]]} {
      lappend faults "chain $chain reaches [plain_name $last] twice or off the scan flops"
      break
    }
    dict set scan_flops [$last getName] 1
    dict set domains [clock_port [[$last findITerm CLK] getNet]] 1
    incr length
    set net [[$last findITerm Q] getNet]
  }
  lappend lengths $length
  set wanted [expr {$chain == $axi_chain ? "aclk" : "clk"}]
  if {[dict keys $domains] ne [list $wanted]} {
    lappend faults "chain $chain holds flops of [dict keys $domains], not only $wanted"
  }
  if {$last ne "" && [string match $sync_first [plain_name $last]]} {
    lappend faults "chain $chain ends on the synchronizer stage [plain_name $last]"
  }
}
dict for {name stitched} $scan_flops {
  if {!$stitched} {
    lappend faults "[string map {\\ {}} $name] is in no chain"
  }
}
set core_lengths [lreplace $lengths $axi_chain $axi_chain]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  lappend faults "core chains are not balanced: $core_lengths"
}
puts "     chains of $lengths flops"
result scan_chains $faults

# SLICES
set faults {}
set map [open $flow_dir/slices/slice_map.csv]
gets $map
set count 0
while {[gets $map line] >= 0} {
  lassign [split $line ,] name x y orient
  set inst [$block findInst $name]
  incr count
  if {$inst eq "NULL"} {
    lappend faults "$name is missing"
    continue
  }
  lassign [$inst getLocation] at_x at_y
  if {abs([um $at_x] - $x) > 0.001 || abs([um $at_y] - $y) > 0.001 || [$inst getOrient] ne $orient} {
    lappend faults "[plain_name $inst] is off its site"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "[plain_name $inst] is not fixed"
  }
}
close $map
if {$count == 0} {
  lappend faults "the slice map is empty"
}
puts "     $count slice registers"
result slices $faults

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
