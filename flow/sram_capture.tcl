# SRAM CAPTURE FLOPS
# Every flop whose D pin an SRAM output drives is fixed in front of that pin,
# on the nearest free sites beyond the pin-side halo, so that the data nets
# stay short and the read keeps its margin at 7.5 ns.

proc capture_flops {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {$load eq $iterm || [[$load getMTerm] getName] ne "D"} continue
      lappend found [list $iterm [$load getInst]]
    }
  }
  return $found
}

proc free_sites {} {
  set block [ord::get_db_block]
  set free {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED} || [[$inst getMaster] isBlock]} continue
    take_sites free [$inst getBBox]
  }
  return $free
}

# Removes a placed box from the free spans of every row that it covers.
proc take_sites {free_name box} {
  upvar $free_name free
  dict for {row_y spans} $free {
    if {$row_y >= [$box yMax] || $row_y < [$box yMin]} continue
    set left {}
    foreach span $spans {
      lassign $span x0 x1
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
        lappend left $span
        continue
      }
      if {[$box xMin] > $x0} { lappend left [list $x0 [$box xMin]] }
      if {[$box xMax] < $x1} { lappend left [list [$box xMax] $x1] }
    }
    dict set free $row_y $left
  }
}

# Nearest free place of a flop to a target corner, within reach.
proc nearest_site {free target_x target_y width reach site_width core_x0} {
  set best {}
  dict for {row_y spans} $free {
    set dy [expr {abs($row_y - $target_y)}]
    if {$dy > $reach} continue
    foreach span $spans {
      lassign $span x0 x1
      if {$x1 - $x0 < $width} continue
      set x [expr {max($x0, min($x1 - $width, $target_x))}]
      set x [expr {$core_x0 + (($x - $core_x0 + $site_width - 1) / $site_width) * $site_width}]
      if {$x + $width > $x1} {
        set x [expr {$x - $site_width}]
      }
      if {$x < $x0} continue
      set distance [expr {abs($x - $target_x) + $dy}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $x $row_y]
      }
    }
  }
  return $best
}

proc place_sram_captures {} {
  global macro_plan halo_pin_side
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core_x0 [[$block getCoreArea] xMin]
  set halo [expr {round($halo_pin_side * $dbu)}]
  set reach [expr {round(60.0 * $dbu)}]
  set free [free_sites]
  set orients {}
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  set placed 0
  set longest 0

  foreach {wrapper orient facing} $macro_plan {
    set macro [$block findInst $wrapper.u_macro]
    set box [$macro getBBox]
    foreach pair [capture_flops $macro] {
      lassign $pair iterm flop
      lassign [$iterm getAvgXY] found pin_x pin_y
      set width [[$flop getMaster] getWidth]
      switch $facing {
        south { set target [list [expr {$pin_x - $width / 2}] [expr {[$box yMin] - $halo - $row_height}]] }
        north { set target [list [expr {$pin_x - $width / 2}] [expr {[$box yMax] + $halo}]] }
        east  { set target [list [expr {[$box xMax] + $halo}] [expr {$pin_y - $row_height / 2}]] }
        west  { set target [list [expr {[$box xMin] - $halo - $width}] [expr {$pin_y - $row_height / 2}]] }
      }
      set site_found [nearest_site $free {*}$target $width $reach $site_width $core_x0]
      if {![llength $site_found]} {
        error "no free site within 60 um of $wrapper's pin [[$iterm getMTerm] getName] for [$flop getName]"
      }
      lassign $site_found distance x y
      $flop setOrient [dict get $orients $y]
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      take_sites free [$flop getBBox]
      set longest [expr {max($longest, abs($x + $width / 2 - $pin_x) + abs($y + $row_height / 2 - $pin_y))}]
      incr placed
    }
  }
  puts [format "CAPTURE %d SRAM capture flops fixed at their pins, longest data net %.1f um" \
    $placed [expr {$longest / double($dbu)}]]
}
