source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_timing_libs
read_verilog $flow_dir/synth/$design.v
link_design $design
read_constraints
set_dont_use $dont_use

# Synthesis buffers go, so that repair sizes the nets from placement.
remove_buffers

# CORE SIZE
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]
set cell_area  0.0
set macro_area 0.0

# Reset ties that a derivative shares count at the share it reaches.
set tie_master [$db findMaster sg13g2_tiehi]
set tie_area   [expr {double([$tie_master getWidth]) * [$tie_master getHeight] / $dbu / $dbu}]
set shared_ties {}
if {$reset_pins_per_tie > 1} {
  source [file join [file dirname [info script]] reset_ties.tcl]
  foreach entry [reset_tie_pins $block] {
    dict set shared_ties [lindex $entry 1] 1
  }
  set cell_area  [expr {ceil([dict size $shared_ties] / $reset_tie_share) * $tie_area}]
  puts [format "CORE %d reset ties counted as %.0f" [dict size $shared_ties] [expr {ceil([dict size $shared_ties] / $reset_tie_share)}]]
}

# SRAM ties count as the groups that placement will form.
if {$macro_pins_per_tie > 1} {
  source [file join [file dirname [info script]] macro_ties.tcl]
  set macro_ties 0
  set macro_groups [macro_tie_groups $block]
  foreach group $macro_groups {
    foreach entry $group {
      dict set shared_ties [lindex $entry 1] 1
      incr macro_ties
    }
  }
  set cell_area  [expr {$cell_area + [llength $macro_groups] * $tie_area}]
  puts [format "CORE %d SRAM ties counted as %d" $macro_ties [llength $macro_groups]]
}

foreach inst [$block getInsts] {
  if {[dict exists $shared_ties $inst]} continue
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site       [[lindex [$db getLibs] 0] findSite $site_name]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area  [expr {($cell_area + $macro_area) / $core_utilization}]
set rows       [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {round($core_height * $aspect_ratio / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $die_margin_x}]
set die_height  [expr {$core_height + 2 * $die_margin_y}]

puts [format "CORE cells %.0f um2 (scan flops), macros %.0f um2" $cell_area $macro_area]
puts [format "CORE %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
make_cell_tracks

# MACROS
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macro_of {wrapper} {
  set found [[ord::get_db_block] findInst $wrapper.u_macro]
  if {$found eq "NULL"} {
    error "no macro in wrapper $wrapper"
  }
  return $found
}

# Size of a wrapper's macro as placed, width first.
proc placed_size {wrapper orient} {
  set master [[macro_of $wrapper] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    return [list $height $width]
  }
  return [list $width $height]
}

foreach {wrapper orient facing} $macro_plan {
  set size($wrapper) [placed_size $wrapper $orient]
  set orientation($wrapper) $orient
}
# Macros sit on the site and row grid of the core, rounded down unless a
# neighbour to the west needs the gap kept.
proc snap_x {x {round floor}} {
  global core_x0 site_width
  return [expr {$core_x0 + [tcl::mathfunc::$round [expr {($x - $core_x0) / $site_width + ($round eq "floor" ? 1e-6 : -1e-6)}]] * $site_width}]
}
proc snap_y {y} {
  global core_y0 row_height
  return [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
}

set halo_gap [expr {$halo_other + $halo_other}]
set pin_gap  [expr {$halo_pin_side + $halo_other}]

# North edge: reference banks from the west corner, first line bank at the east corner.
lassign $size(u_ref0) ref_width ref_height
set x(u_ref0) [snap_x $core_x0]
set y(u_ref0) [snap_y [expr {$core_y1 - $ref_height}]]
set x(u_ref1) [snap_x [expr {$x(u_ref0) + $ref_width + $halo_gap}] ceil]
set y(u_ref1) [snap_y $y(u_ref0)]
lassign $size(u_line0) line_width line_height
set x(u_line0) [snap_x [expr {$core_x1 - $line_width}]]
set y(u_line0) [snap_y [expr {$core_y1 - $line_height}]]

# West edge: current tiles under the reference banks' pin channel.
lassign $size(u_cur) cur_width cur_height
set x(u_cur) [snap_x $core_x0]
set y(u_cur) [snap_y [expr {$y(u_ref0) - $cur_channel - $cur_height}]]

# East edge, south corner: third line bank facing the demosaic.
lassign $size(u_line2) line2_width line2_height
set x(u_line2) [snap_x [expr {$core_x1 - $line2_width}]]
set y(u_line2) [snap_y $core_y0]

# South edge: second line bank west of the third one's pin channel, vectors west of centre.
lassign $size(u_line1) line1_width line1_height
set x(u_line1) [snap_x [expr {$x(u_line2) - $line_channel - $line1_width}]]
set y(u_line1) [snap_y $core_y0]
lassign $size(u_vec) vec_width vec_height
set x(u_vec) [snap_x [expr {$core_x0 + 0.4 * ($core_x1 - $core_x0) - $vec_width / 2}]]
set y(u_vec) [snap_y $core_y0]

# Luma in the centre, kept clear of the reference pins and of the first line bank's pin edge.
lassign $size(u_luma) luma_width luma_height
set x(u_luma) [snap_x [expr {min(($core_x0 + $core_x1 - $luma_width) / 2, $x(u_line0) - $luma_west_line0 - $luma_width)}]]
set y(u_luma) [snap_y [expr {$y(u_ref1) - $luma_below_ref - $luma_height}]]

foreach {wrapper orient facing} $macro_plan {
  set macro [macro_of $wrapper]
  $macro setOrient $orient
  $macro setLocation [expr {round($x($wrapper) * $dbu)}] [expr {round($y($wrapper) * $dbu)}]
  $macro setPlacementStatus FIRM
  set box [$macro getBBox]
  puts [format "MACRO %-8s %-5s pins %-5s at %8.2f %8.2f to %8.2f %8.2f" $wrapper $orient $facing \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# KEEP-OUTS
# Rows are cut around every macro and its halo, 40 um on the pin edge and
# 20 um elsewhere, so no cell, filler or rail lands in a keep-out.
set keepouts {}
foreach {wrapper orient facing} $macro_plan {
  set box [[macro_of $wrapper] getBBox]
  set halo [dict create north $halo_other south $halo_other east $halo_other west $halo_other]
  dict set halo $facing $halo_pin_side
  lappend keepouts [list \
    [expr {[$box xMin] - round([dict get $halo west] * $dbu)}] \
    [expr {[$box yMin] - round([dict get $halo south] * $dbu)}] \
    [expr {[$box xMax] + round([dict get $halo east] * $dbu)}] \
    [expr {[$box yMax] + round([dict get $halo north] * $dbu)}]]
}

set site_dbu [$site getWidth]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set free [list [list [$row_box xMin] [$row_box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky1 <= [$row_box yMin] || $ky0 >= [$row_box yMax]} continue
    set cut {}
    foreach span $free {
      lassign $span sx0 sx1
      if {$kx1 <= $sx0 || $kx0 >= $sx1} {
        lappend cut $span
        continue
      }
      if {$kx0 > $sx0} { lappend cut [list $sx0 $kx0] }
      if {$kx1 < $sx1} { lappend cut [list $kx1 $sx1] }
    }
    set free $cut
  }
  if {[llength $free] == 1 && [lindex $free 0] eq [list [$row_box xMin] [$row_box xMax]]} continue

  set name   [$row getName]
  set row_y  [$row_box yMin]
  set orient [$row getOrient]
  set origin [$row_box xMin]
  odb::dbRow_destroy $row
  set part 0
  foreach span $free {
    lassign $span sx0 sx1
    set first [expr {$origin + int(ceil(double($sx0 - $origin) / $site_dbu)) * $site_dbu}]
    set count [expr {($sx1 - $first) / $site_dbu}]
    if {$count < $min_row_sites} continue
    odb::dbRow_create $block ${name}_$part $site $first $row_y $orient HORIZONTAL $count $site_dbu
    incr part
  }
}

# PINS
# Ports of each edge are spread evenly over a span, in the order given, on the track grid.
proc place_edge_pins {edge names from to} {
  global pin_layer_vertical pin_layer_horizontal pin_width pin_depth
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $names]
  set step [expr {($to - $from) / double(max($count, 1))}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      south {
        set layer $pin_layer_vertical
        set location [list [expr {round($along / 0.48) * 0.48}] [expr {[$die yMin] / double($dbu) + $pin_depth / 2}]]
        set shape [list $pin_width $pin_depth]
      }
      west {
        set layer $pin_layer_horizontal
        set location [list [expr {[$die xMin] / double($dbu) + $pin_depth / 2}] [expr {round($along / 0.42) * 0.42}]]
        set shape [list $pin_depth $pin_width]
      }
      east {
        set layer $pin_layer_horizontal
        set location [list [expr {[$die xMax] / double($dbu) - $pin_depth / 2}] [expr {round($along / 0.42) * 0.42}]]
        set shape [list $pin_depth $pin_width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $shape -force_to_die_boundary
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# West: DMA streams below the current-tile bank.
set west_pins [concat wb_valid wb_ready [bus wb_data 24] \
                      cur_valid cur_ready [bus cur_data 24] \
                      ref_valid ref_ready [bus ref_data 48]]
place_edge_pins west $west_pins [expr {$core_y0 + 20}] [expr {$y(u_cur) - $halo_other}]

# East: RGB pairs between the third and the first line bank.
set east_pins [concat rgb_valid rgb_ready [bus rgb_data 72]]
place_edge_pins east $east_pins [expr {$y(u_line2) + $line2_height + $halo_other}] [expr {$y(u_line0) - $halo_other}]

# South: core clock and reset at the corner, then scan and AXI up to the vector bank.
set corner_pins {clk rst_n}
place_edge_pins south $corner_pins $core_x0 [expr {$core_x0 + 10}]
set south_pins [concat scan_en scan_mode [bus scan_in 8] [bus scan_out 8] aclk aresetn \
  axi_awvalid axi_awready [bus axi_awaddr 12] [bus axi_awprot 3] \
  axi_wvalid axi_wready [bus axi_wdata 32] [bus axi_wstrb 4] \
  axi_bvalid axi_bready [bus axi_bresp 2] \
  axi_arvalid axi_arready [bus axi_araddr 12] [bus axi_arprot 3] \
  axi_rvalid axi_rready [bus axi_rdata 32] [bus axi_rresp 2]]
place_edge_pins south $south_pins [expr {$core_x0 + 20}] [expr {$x(u_vec) - $halo_other}]

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

write_stage floorplan
report_design_area
