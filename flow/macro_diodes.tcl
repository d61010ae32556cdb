# The LEF of an SRAM gives one pin's gate area and only the metal of its pin
# layer, so check_antennas misses the macro's own wiring (up to 41% of the
# cumulative limit on an address pin) and the metal under which the macro's
# output driver joins its pin. Every SRAM input driven by logic, and every
# gate that an SRAM output drives, gets an sg13g2_antennanp beside it, so that
# the diode joins the net through the lowest metal. A tie already sits beside
# each pin that it holds, and its diffusion serves as the diode there.
#
# Rows beside the SRAM pin edges are nearly full, and the detailed placer
# moved diodes up to 317 um, which took SRAM outputs over their capacitance
# limit. Each diode is therefore put straight into the free sites nearest to
# its pin, and carries the name of that pin, so that a later call adds one
# only to a pin whose net has lost its diode. Pins that face a channel without
# rows get theirs where the channel meets the rows, up to 400 um away.

proc diode_rows {} {
  global diode_row_height diode_row_origin diode_rows diode_used
  set block [ord::get_db_block]
  set diode_rows {}
  set diode_used {}
  set diode_row_height 0
  set diode_row_origin {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    if {$diode_row_height == 0} {
      set diode_row_height [$site getHeight]
    }
    dict lappend diode_rows [$box yMin] \
      [list [$box xMin] [$box xMax] [$site getWidth] [$row getOrient]]
  }
  set diode_row_origin [lindex [lsort -integer [dict keys $diode_rows]] 0]

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    diode_block_box [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    diode_block_box [$blockage getBBox]
  }
}

proc diode_block_box {box} {
  global diode_row_height diode_row_origin diode_rows diode_used
  set first [expr {$diode_row_origin + (([$box yMin] - $diode_row_origin) / $diode_row_height) * $diode_row_height}]
  for {set y $first} {$y < [$box yMax]} {incr y $diode_row_height} {
    if {$y + $diode_row_height <= [$box yMin] || ![dict exists $diode_rows $y]} continue
    dict lappend diode_used $y [list [$box xMin] [$box xMax]]
  }
}

# Nearest run of free sites, searched row by row outward from the target
proc diode_site {x y width reach} {
  global diode_row_height diode_row_origin diode_rows diode_used
  set best {}
  set best_distance $reach
  set centre [expr {$diode_row_origin + (($y - $diode_row_origin) / $diode_row_height) * $diode_row_height}]
  for {set step 0} {$step * $diode_row_height <= $best_distance + $diode_row_height} {incr step} {
    foreach row_y [lsort -unique [list [expr {$centre - $step * $diode_row_height}] [expr {$centre + $step * $diode_row_height}]]] {
      if {![dict exists $diode_rows $row_y]} continue
      set dy [expr {abs($row_y + $diode_row_height / 2 - $y)}]
      if {$dy > $best_distance} continue
      set used {}
      if {[dict exists $diode_used $row_y]} {
        set used [lsort -integer -index 0 [dict get $diode_used $row_y]]
      }
      foreach segment [dict get $diode_rows $row_y] {
        lassign $segment row_start row_end site_width orient
        set free_start $row_start
        foreach span [concat $used [list [list $row_end $row_end]]] {
          lassign $span span_start span_end
          set gap_end [expr {min($span_start, $row_end)}]
          set start [expr {$row_start + (($free_start - $row_start + $site_width - 1) / $site_width) * $site_width}]
          if {$gap_end - $start >= $width} {
            set wanted [expr {$x - $width / 2}]
            set wanted [expr {max($start, min($gap_end - $width, $wanted))}]
            set wanted [expr {$row_start + (($wanted - $row_start) / $site_width) * $site_width}]
            if {$wanted < $start} {
              incr wanted $site_width
            }
            if {$wanted + $width <= $gap_end} {
              set distance [expr {abs($wanted + $width / 2 - $x) + $dy}]
              if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $wanted $row_y $orient]
              }
            }
          }
          set free_start [expr {max($free_start, $span_end)}]
          if {$free_start >= $row_end} break
        }
      }
    }
  }
  return $best
}

proc add_diode {net x y target} {
  global macro_diode_index
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {![info exists macro_diode_index]} {
    set macro_diode_index 0
  }
  while {[$block findInst macro_diode_$macro_diode_index] ne "NULL"} {
    incr macro_diode_index
  }
  set site [diode_site $x $y [$master getWidth] [expr {round(400.0 * $dbu)}]]
  if {$site eq ""} {
    error "no free site for a diode within 400 um of $target"
  }
  lassign $site site_x site_y orient
  set diode [odb::dbInst_create $block $master macro_diode_$macro_diode_index]
  $diode setOrient $orient
  $diode setLocation $site_x $site_y
  $diode setPlacementStatus FIRM
  [$diode findITerm A] connect $net
  odb::dbStringProperty_create $diode diode_target $target
  diode_block_box [$diode getBBox]
  return $diode
}

proc diode_distance {diode x y} {
  set box [$diode getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

proc has_diode {net target} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    if {$target eq ""} {
      return 1
    }
    set property [odb::dbStringProperty_find $inst diode_target]
    if {$property ne "NULL" && [$property getValue] eq $target} {
      return 1
    }
  }
  return 0
}

proc is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc macro_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inputs 0
  set gates 0
  set farthest 0
  diode_rows

  # Gates on SRAM outputs
  # They take the free sites first, because an SRAM output has the tighter
  # capacitance limit, and some of these gates sit at the ends of channels
  # without rows, where the SRAM input diodes also go.
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || ![$iterm isOutputSignal]} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
        if {[has_diode $net [pin_name $load]]} continue
        lassign [$load getAvgXY] found x y
        set diode [add_diode $net $x $y [pin_name $load]]
        set farthest [expr {max($farthest, [diode_distance $diode $x $y])}]
        incr gates
      }
    }
  }

  # SRAM inputs
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} continue
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [is_tie [$other getInst]]} {
          set tied 1
        }
      }
      if {$tied || [has_diode $net ""]} continue
      lassign [$iterm getAvgXY] found x y
      set diode [add_diode $net $x $y [pin_name $iterm]]
      set farthest [expr {max($farthest, [diode_distance $diode $x $y])}]
      incr inputs
    }
  }
  puts [format "DIODES %d added at SRAM inputs, %d at gates on SRAM outputs, farthest %.1f um from its pin" \
    $inputs $gates [expr {double($farthest) / $dbu}]]
}
