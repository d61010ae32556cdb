# Flops without a reset take RESET_B from a tiehi. Here the pins share ties,
# up to reset_pins_per_tie each, where hilomap and repair_tie_fanout would give
# every pin its own. Pins are walked in serpentine order over columns of
# reset_tie_band, and a group closes when it is full or when the next pin
# would stretch its bounding box beyond reset_tie_reach (half perimeter). The
# first tie of a group is kept and placed at its centre, and ties left without
# a load are removed.

proc reset_tie_pins {block} {
  set pins {}
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} continue
    set net [[$inst findITerm L_HI] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      if {[[$iterm getMTerm] getName] ne "RESET_B" || ![string match sg13g2_*dfrbp* [[[$iterm getInst] getMaster] getName]]} {
        set loads {}
        break
      }
      lappend loads $iterm
    }
    foreach iterm $loads {
      lappend pins [list $iterm $inst]
    }
  }
  return $pins
}

proc cluster_reset_ties {} {
  global reset_pins_per_tie reset_tie_reach reset_tie_band
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {round($reset_tie_reach * $dbu)}]
  set band  [expr {round($reset_tie_band * $dbu)}]

  # Serpentine order of the pins by their flops' centres
  set keyed {}
  foreach entry [reset_tie_pins $block] {
    lassign $entry iterm tie
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {$x / $band}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $x $y $iterm $tie]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set pin_count [llength $ordered]

  # Groups
  set groups {}
  set group {}
  foreach entry $ordered {
    lassign $entry column key x y
    if {[llength $group]} {
      set x0 [expr {min($gx0, $x)}]
      set x1 [expr {max($gx1, $x)}]
      set y0 [expr {min($gy0, $y)}]
      set y1 [expr {max($gy1, $y)}]
      if {[llength $group] < $reset_pins_per_tie && ($x1 - $x0) + ($y1 - $y0) <= $reach} {
        lappend group $entry
        lassign [list $x0 $x1 $y0 $y1] gx0 gx1 gy0 gy1
        continue
      }
      lappend groups $group
    }
    set group [list $entry]
    lassign [list $x $x $y $y] gx0 gx1 gy0 gy1
  }
  if {[llength $group]} {
    lappend groups $group
  }

  # One tie per group, at the group's centre
  set keeps {}
  foreach group $groups {
    set keep [lindex $group 0 5]
    dict set keeps $keep 1
    set net [[$keep findITerm L_HI] getNet]
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry column key x y iterm tie
      incr sum_x $x
      incr sum_y $y
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set master [$keep getMaster]
    set count [llength $group]
    $keep setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
    $keep setPlacementStatus PLACED
  }

  # Ties left without a load
  set removed 0
  foreach entry $ordered {
    set tie [lindex $entry 5]
    if {[dict exists $keeps $tie] || [dict exists $keeps removed,$tie]} continue
    set net [[$tie findITerm L_HI] getNet]
    if {[$net getITermCount] > 1} continue
    dict set keeps removed,$tie 1
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
  puts [format "TIES %d reset pins on %d ties (%.2f pins a tie), %d ties removed" \
    $pin_count [llength $groups] [expr {double($pin_count) / max(1, [llength $groups])}] $removed]
}
