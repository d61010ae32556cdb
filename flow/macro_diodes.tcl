# The LEF of an SRAM gives one pin's gate area and only the metal of its pin
# layer, so check_antennas misses the macro's own wiring (up to 41% of the
# cumulative limit on an address pin) and the metal under which the macro's
# output driver joins its pin. Every SRAM input driven by logic, and every
# gate that an SRAM output drives, gets an sg13g2_antennanp beside it, so that
# the diode joins the net through the lowest metal. A tie already sits beside
# each pin that it holds, and its diffusion serves as the diode there. Calls
# after the first add a diode only where none lies within reach, so the ECO
# stage covers the buffers that it puts at SRAM pins.

proc macro_diode_target {macro iterm} {
  global halo_pin_side
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$macro getBBox]
  lassign [$iterm getAvgXY] found x y
  set reach [expr {round(($halo_pin_side + 2.0) * $dbu)}]
  set edges [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $reach}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $reach}] $y] \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $reach}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $reach}]]]
  set nearest [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
  return $nearest
}

proc has_diode {net x y reach} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
    lassign [$iterm getAvgXY] found dx dy
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc add_diode {net x y} {
  global macro_diode_index
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {![info exists macro_diode_index]} {
    set macro_diode_index 0
  }
  while {[$block findInst macro_diode_$macro_diode_index] ne "NULL"} {
    incr macro_diode_index
  }
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  set diode [odb::dbInst_create $block $master macro_diode_$macro_diode_index]
  $diode setLocation [expr {int($x)}] [expr {int($y)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  return $diode
}

proc is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

proc macro_diodes {} {
  global halo_pin_side
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set input_reach [expr {round(($halo_pin_side + 20.0) * $dbu)}]
  set gate_reach  [expr {round(15.0 * $dbu)}]
  set inputs 0
  set gates 0

  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue

      # SRAM inputs
      if {[$iterm isInputSignal]} {
        set tied 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [is_tie [$other getInst]]} {
            set tied 1
          }
        }
        if {$tied} continue
        lassign [$iterm getAvgXY] found x y
        if {[has_diode $net $x $y $input_reach]} continue
        add_diode $net {*}[macro_diode_target $macro $iterm]
        incr inputs
        continue
      }

      # Gates on SRAM outputs
      if {![$iterm isOutputSignal]} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
        lassign [$load getAvgXY] found x y
        if {[has_diode $net $x $y $gate_reach]} continue
        add_diode $net $x $y
        incr gates
      }
    }
  }
  puts "DIODES $inputs added at SRAM inputs, $gates at gates on SRAM outputs"
}
