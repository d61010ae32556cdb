# SRAM inputs at a constant (bit masks, A_DLY and the BIST port) get one tie
# a pin from hilomap and repair_tie_fanout. Here the pins of one macro and one
# constant share ties, up to macro_pins_per_tie each, taken in order along the
# macro's pin edge. A group closes when it is full or when its pins would span
# more than macro_tie_reach. Groups are formed from the pins' places in the
# macro's own outline, so the floorplan counts exactly the ties that placement
# keeps.

proc macro_tie_groups {block} {
  global macro_pins_per_tie macro_tie_reach
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {round($macro_tie_reach * $dbu)}]

  # Macro pins held by a tie
  set pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch $master {
      sg13g2_tiehi { set output L_HI }
      sg13g2_tielo { set output L_LO }
      default      { continue }
    }
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set loads {}
        break
      }
      lappend loads $iterm
    }
    foreach iterm $loads {
      set box [[$iterm getMTerm] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend pins "[[$iterm getInst] getName] $master" [list $x $y $iterm $inst]
    }
  }

  # Groups along each macro's edge
  set groups {}
  foreach key [lsort [dict keys $pins]] {
    set group {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $pins $key]]] {
      lassign $entry x y
      if {[llength $group]} {
        set x0 [expr {min($gx0, $x)}]
        set x1 [expr {max($gx1, $x)}]
        set y0 [expr {min($gy0, $y)}]
        set y1 [expr {max($gy1, $y)}]
        if {[llength $group] < $macro_pins_per_tie && ($x1 - $x0) + ($y1 - $y0) <= $reach} {
          lappend group [lrange $entry 2 3]
          lassign [list $x0 $x1 $y0 $y1] gx0 gx1 gy0 gy1
          continue
        }
        lappend groups $group
      }
      set group [list [lrange $entry 2 3]]
      lassign [list $x $x $y $y] gx0 gx1 gy0 gy1
    }
    lappend groups $group
  }
  return $groups
}

proc share_macro_ties {} {
  set block [ord::get_db_block]
  set groups [macro_tie_groups $block]
  set pin_count 0
  set ties {}

  # The middle pin's tie, placed beside it by repair_tie_fanout, drives the group
  foreach group $groups {
    set net [[lindex $group [expr {[llength $group] / 2}] 0] getNet]
    foreach entry $group {
      lassign $entry iterm tie
      dict set ties $tie 1
      incr pin_count
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }

  # Ties left without a load
  set removed 0
  foreach tie [dict keys $ties] {
    set output [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
    set net [[$tie findITerm $output] getNet]
    if {[$net getITermCount] > 1} continue
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
  puts [format "TIES %d SRAM pins on %d ties (%.2f pins a tie), %d ties removed" \
    $pin_count [llength $groups] [expr {double($pin_count) / max(1, [llength $groups])}] $removed]
}
