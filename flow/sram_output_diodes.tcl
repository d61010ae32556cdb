# SRAM OUTPUTS NEAR THEIR CAPACITANCE LIMIT
# At the mouth of a channel without rows the nearest free site can lie beyond
# a gate, and the diode's stub then adds to a long SRAM output. After detailed
# routing, the diodes of an SRAM output whose load, times factor, exceeds
# limit go where they add the least wire. That is a free site, the site of an
# SRAM input's diode, which takes the moved diode's site, or that of a tie,
# which moves to the free site nearest to it. An SRAM input's driver and a
# tie have room for a longer net, and an SRAM output has none.

# Cost of a diode centred at (cx, cy) for a gate at (x, y) and a box
proc diode_cost {cx cy x y box weight} {
  lassign $box box_x0 box_y0 box_x1 box_y1
  set outside [expr {max(0, $box_x0 - $cx, $cx - $box_x1) + max(0, $box_y0 - $cy, $cy - $box_y1)}]
  return [expr {abs($cx - $x) + abs($cy - $y) + $weight * $outside}]
}

# Cheapest free run of sites within reach of (x, y), or {} if there is none
proc diode_site_on_net {x y width reach box weight} {
  global diode_row_height diode_rows diode_used
  set best {}
  set best_cost {}
  dict for {row_y segments} $diode_rows {
    set centre_y [expr {$row_y + $diode_row_height / 2}]
    set dy [expr {abs($centre_y - $y)}]
    if {$dy > $reach} continue
    set used {}
    if {[dict exists $diode_used $row_y]} {
      set used [lsort -integer -index 0 [dict get $diode_used $row_y]]
    }
    foreach segment $segments {
      lassign $segment row_start row_end site_width orient
      set free_start $row_start
      foreach span [concat $used [list [list $row_end $row_end]]] {
        lassign $span span_start span_end
        set gap_end [expr {min($span_start, $row_end)}]
        set first [expr {$row_start + (($free_start - $row_start + $site_width - 1) / $site_width) * $site_width}]
        set last [expr {$row_start + (($gap_end - $width - $row_start) / $site_width) * $site_width}]
        if {$last >= $first} {
          # The cost is piecewise linear along the row, so its least value
          # lies at the gap's ends or next to the gate's or the box's edges.
          lassign $box box_x0 box_y0 box_x1 box_y1
          set lefts [list $first $last]
          foreach wanted [list $x $box_x0 $box_x1] {
            set left [expr {$row_start + (($wanted - $width / 2 - $row_start) / $site_width) * $site_width}]
            lappend lefts $left [expr {$left + $site_width}]
          }
          foreach left $lefts {
            set left [expr {max($first, min($last, $left))}]
            set centre_x [expr {$left + $width / 2}]
            if {abs($centre_x - $x) + $dy > $reach} continue
            set cost [diode_cost $centre_x $centre_y $x $y $box $weight]
            if {$best_cost eq "" || $cost < $best_cost} {
              set best_cost $cost
              set best [list $left $row_y $orient $cost]
            }
          }
        }
        set free_start [expr {max($free_start, $span_end)}]
        if {$free_start >= $row_end} break
      }
    }
  }
  return $best
}

proc sram_output_diodes {limit factor reach weight} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scene [sta::find_scene slow]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set nets {}
  set heavy 0
  set moved 0
  set swapped {}
  diode_rows

  # Diodes at SRAM inputs, and ties not fixed
  set partners {}
  foreach inst [$block getInsts] {
    if {[is_tie $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend partners $inst
      continue
    }
    if {[$inst getMaster] ne $diode_master} continue
    set property [odb::dbStringProperty_find $inst diode_target]
    if {$property eq "NULL"} continue
    set target [$property getValue]
    set owner [$block findInst [string range $target 0 [expr {[string last / $target] - 1}]]]
    if {$owner ne "NULL" && [[$owner getMaster] isBlock]} {
      lappend partners $inst
    }
  }

  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
      set pin [get_pins [string map {\\ {}} [pin_name $iterm]]]
      set load [[sta::Pin_net $pin] capacitance $scene max]
      if {$load * $factor <= $limit} continue
      incr heavy

      set xs {}
      set ys {}
      set diodes {}
      foreach other [$net getITerms] {
        if {[[$other getInst] getMaster] eq $diode_master} {
          lappend diodes [$other getInst]
          continue
        }
        lassign [$other getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
      foreach diode $diodes {
        set property [odb::dbStringProperty_find $diode diode_target]
        if {$property eq "NULL"} {
          error "diode [$diode getName] on [$net getName] records no pin"
        }
        set target [$property getValue]
        set split [string last / $target]
        set gate [[$block findInst [string range $target 0 [expr {$split - 1}]]] \
          findITerm [string range $target [expr {$split + 1}] end]]
        lassign [$gate getAvgXY] found x y
        set here [$diode getBBox]
        set here_x [expr {([$here xMin] + [$here xMax]) / 2}]
        set here_y [expr {([$here yMin] + [$here yMax]) / 2}]
        set cost [diode_cost $here_x $here_y $x $y $box $weight]
        set site [diode_site_on_net $x $y [$diode_master getWidth] [expr {round($reach * $dbu)}] $box $weight]
        set use_site 0
        if {$site ne "" && [lindex $site 3] < $cost} {
          set cost [lindex $site 3]
          set use_site 1
        }

        # Diodes at SRAM inputs and ties
        set partner NULL
        foreach other $partners {
          if {[dict exists $swapped $other]} continue
          set other_box [$other getBBox]
          set other_x [expr {[$other_box xMin] + [$diode_master getWidth] / 2}]
          set other_y [expr {([$other_box yMin] + [$other_box yMax]) / 2}]
          if {abs($other_x - $x) + abs($other_y - $y) > $reach * $dbu} continue
          set other_cost [diode_cost $other_x $other_y $x $y $box $weight]
          if {$other_cost < $cost} {
            set cost $other_cost
            set partner $other
          }
        }
        if {$partner ne "NULL"} {
          set other_location [$partner getLocation]
          set other_orient [$partner getOrient]
          if {[$partner getMaster] eq $diode_master} {
            set location [$diode getLocation]
            set orient [$diode getOrient]
          } else {
            set room [diode_site {*}[$partner getLocation] [[$partner getMaster] getWidth] [expr {round(400.0 * $dbu)}]]
            if {$room eq ""} {
              error "no free site within 400 um for tie [$partner getName]"
            }
            lassign $room room_x room_y orient
            set location [list $room_x $room_y]
          }
          foreach {inst place turn} [list $partner $location $orient $diode $other_location $other_orient] {
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setOrient $turn
            $inst setLocation {*}$place
            $inst setPlacementStatus $status
          }
          diode_block_box [$partner getBBox]
          dict set swapped $partner 1
          dict set swapped $diode 1
          foreach other_iterm [$partner getITerms] {
            set other_net [$other_iterm getNet]
            if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"} {
              dict set nets [$other_net getName] $other_net
            }
          }
          set box_now [$diode getBBox]
          set partner_box [$partner getBBox]
          puts [format "SRAM %s %.1f fF: diode %s moved from (%.1f, %.1f) to (%.1f, %.1f), gate at (%.1f, %.1f), in place of %s, which went to (%.1f, %.1f)" \
            [pin_name $iterm] [expr {$load * 1e15}] [$diode getName] \
            [expr {$here_x / double($dbu)}] [expr {$here_y / double($dbu)}] \
            [expr {([$box_now xMin] + [$box_now xMax]) / 2.0 / $dbu}] [expr {([$box_now yMin] + [$box_now yMax]) / 2.0 / $dbu}] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$partner getName] \
            [expr {([$partner_box xMin] + [$partner_box xMax]) / 2.0 / $dbu}] [expr {([$partner_box yMin] + [$partner_box yMax]) / 2.0 / $dbu}]]
          dict set nets [$net getName] $net
          incr moved
          continue
        }
        if {!$use_site} {
          puts [format "SRAM %s %.1f fF: diode %s stays at (%.1f, %.1f), gate at (%.1f, %.1f)" \
            [pin_name $iterm] [expr {$load * 1e15}] [$diode getName] \
            [expr {$here_x / double($dbu)}] [expr {$here_y / double($dbu)}] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
          continue
        }
        lassign $site site_x site_y orient
        $diode setPlacementStatus PLACED
        $diode setOrient $orient
        $diode setLocation $site_x $site_y
        $diode setPlacementStatus FIRM
        diode_block_box [$diode getBBox]
        set box_now [$diode getBBox]
        puts [format "SRAM %s %.1f fF: diode %s moved from (%.1f, %.1f) to (%.1f, %.1f), gate at (%.1f, %.1f)" \
          [pin_name $iterm] [expr {$load * 1e15}] [$diode getName] \
          [expr {$here_x / double($dbu)}] [expr {$here_y / double($dbu)}] \
          [expr {([$box_now xMin] + [$box_now xMax]) / 2.0 / $dbu}] [expr {([$box_now yMin] + [$box_now yMax]) / 2.0 / $dbu}] \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        dict set nets [$net getName] $net
        incr moved
      }
    }
  }
  puts [format "SRAM %d outputs over %.1f fF, %d diodes moved on %d of them" \
    $heavy [expr {$limit * 1e15 / $factor}] $moved [dict size $nets]]
  return $nets
}
