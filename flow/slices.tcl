source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
read_db $flow_dir/pdn/$design.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# ROWS
# Row segments by their lower edge, so that a slice lands on legal sites only.
set row_pitch [[lindex [$block getRows] 0] getSite]
set site_width [$row_pitch getWidth]
set row_height [$row_pitch getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_orient {x y width} {
  global segments site_width
  if {![dict exists $segments $y]} {
    return ""
  }
  foreach segment [dict get $segments $y] {
    lassign $segment x0 x1 orient
    if {$x >= $x0 && $x + $width <= $x1 && ($x - $x0) % $site_width == 0} {
      return $orient
    }
  }
  return ""
}

# Row below a height, in database units.
proc row_at_or_below {y} {
  global segments row_height
  set best ""
  foreach row_y [dict keys $segments] {
    if {$row_y + $row_height <= $y && ($best eq "" || $row_y > $best)} {
      set best $row_y
    }
  }
  return $best
}

set slice_map {}
proc fix_flop {inst x y} {
  global slice_map
  set width [[$inst getMaster] getWidth]
  set orient [row_orient $x $y $width]
  if {$orient eq ""} {
    error "slice site of [plain_name $inst] at [um $x] [um $y] is not on a row"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend slice_map [list [$inst getName] [um $x] [um $y] $orient]
}

# Registers of one unit by register name, each list in bit order.
proc pipeline_registers {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {[string first $prefix $name] != 0} continue
    if {![regexp {^([^.]*pipe_[A-Za-z0-9_]+?)(?:\[(\d+)\])?_reg$} [string range $name [string length $prefix] end] -> register bit]} continue
    if {$bit eq ""} {
      set bit 0
    }
    dict lappend found $register [list $bit $inst]
  }
  dict for {register bits} $found {
    dict set found $register [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
  }
  return $found
}

# SAD COLUMNS
set core_x0 [[$block getCoreArea] xMin]
set luma [[$block findInst u_luma.u_macro] getBBox]
set columns {}
foreach inst [$block getInsts] {
  if {[regexp {^u_sad\.u_col\[(\d+)\]\.u_column\.pipe_} [plain_name $inst] -> column]} {
    dict set columns $column 1
  }
}
set columns [lsort -integer [dict keys $columns]]
if {[llength $columns] == 0} {
  error "no SAD column registers found"
}

set strip [expr {double([$luma xMax] - [$luma xMin]) / [llength $columns]}]
set flop_width [[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getWidth]
set per_row [expr {max(1, int(($strip - 2 * $sad_side_margin * $dbu) / $flop_width))}]
set first_row [row_at_or_below [expr {[$luma yMin] - round(($halo_pin_side + $sad_cache_depth) * $dbu)}]]

foreach column $columns {
  set registers [pipeline_registers "u_sad.u_col\[$column\].u_column."]
  foreach register [dict keys $registers] {
    if {$register ni $sad_stages} {
      error "SAD column $column has a register outside the slice plan: $register"
    }
  }
  set block_x0 [expr {[$luma xMin] + $column * $strip + ($strip - $per_row * $flop_width) / 2.0}]
  set block_x0 [expr {$core_x0 + round(($block_x0 - $core_x0) / $site_width) * $site_width}]
  set y $first_row
  set stage 0
  foreach register $sad_stages {
    if {![dict exists $registers $register]} {
      error "SAD column $column has no $register"
    }
    set index 0
    foreach inst [dict get $registers $register] {
      if {$index > 0 && $index % $per_row == 0} {
        set y [expr {$y - $row_height}]
      }
      fix_flop $inst [expr {$block_x0 + ($index % $per_row) * $flop_width}] $y
      incr index
    }
    if {$stage < [llength $sad_stage_gaps]} {
      set y [row_at_or_below [expr {$y - round([lindex $sad_stage_gaps $stage] * $dbu)}]]
    }
    incr stage
  }
}
puts "SLICES [llength $columns] SAD columns, strip [format %.2f [um $strip]] um, $per_row flops a row"

# BLEND LANES
set cur  [[$block findInst u_cur.u_macro] getBBox]
set ref0 [[$block findInst u_ref0.u_macro] getBBox]
set lane_x0 [expr {[$cur xMax] + round($halo_pin_side * $dbu)}]
set lane_x0 [expr {$core_x0 + (($lane_x0 - $core_x0 + $site_width - 1) / $site_width) * $site_width}]
set top [row_at_or_below [expr {[$ref0 yMin] - round(($halo_pin_side + $lane_top_margin) * $dbu)}]]

foreach lane {0 1} {
  set registers [pipeline_registers "u_blend.u_lane$lane."]
  if {![dict size $registers]} {
    error "blend lane $lane has no pipeline registers"
  }
  set stages {}
  dict for {register insts} $registers {
    if {![regexp {_(\d+)$} $register -> stage]} {
      error "blend register $register carries no stage number"
    }
    dict set stages $stage $register 1
  }

  set x $lane_x0
  foreach stage [lsort -integer [dict keys $stages]] {
    set index 0
    foreach register [lsort [dict keys [dict get $stages $stage]]] {
      foreach inst [dict get $registers $register] {
        set row [expr {$index % $lane_rows}]
        fix_flop $inst [expr {$x + ($index / $lane_rows) * $flop_width}] [expr {$top - ($lane_rows - 1 - $row) * $row_height}]
        incr index
      }
    }
    set columns_used [expr {($index + $lane_rows - 1) / $lane_rows}]
    set x [expr {$x + $columns_used * $flop_width + round($lane_stage_gap * $dbu / $site_width) * $site_width}]
  }
  set top [row_at_or_below [expr {$top - ($lane_rows - 1) * $row_height - round($lane_gap * $dbu)}]]
}

# SRAM CAPTURE FLOPS
if {$capture_at_pins} {
  source [file join [file dirname [info script]] sram_capture.tcl]
  place_sram_captures
}

# SLICE MAP
file mkdir $flow_dir/slices
set map [open $flow_dir/slices/slice_map.csv w]
puts $map "instance,x,y,orientation"
foreach entry $slice_map {
  puts $map [join $entry ,]
}
close $map
puts "SLICES [llength $slice_map] registers fixed"

write_stage slices
