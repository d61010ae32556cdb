# SRAM OUTPUT BUFFERS
# The placer pulls some read capture flops towards their readers, up to
# 350 um from the SRAM's pin edge, and extraction then gave 67 fF on a 297 um
# net against the macro's 64 fF limit. Every SRAM output that drives a flop
# more than 150 um from the pin gets a buffer beside the pin. A net whose far
# load is already a repeater is left alone, and so is a buffer that the
# legalizer can't place within half the flop's distance, because the rows
# beside the lower pins of the turned SRAMs are full and such a buffer only
# makes the net longer.

proc sram_output_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set output_buffer sg13g2_buf_4
  set reach [expr {150 * $dbu}]

  set added {}
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      lassign [$iterm getAvgXY] found x y

      set far 0
      set far_load NULL
      set loads {}
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        lassign [$load getAvgXY] found load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$distance > $far} {
          set far $distance
          set far_load $load
        }
        lappend loads [get_pins [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]]
      }
      if {$far <= $reach || [regexp {^sg13g2_(buf|dly)} [[[$far_load getInst] getMaster] getName]]} continue

      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $output_buffer -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_output -net_name sram_output_net]]
      dict set added [$buffer getName] [list $iterm $net $far]
    }
  }

  # Only the new buffers are legalized.
  if {[dict size $added]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }

  # A buffer that landed too far away is taken out again.
  set kept 0
  set removed 0
  set longest 0
  dict for {name entry} $added {
    lassign $entry iterm net far
    set buffer [$block findInst $name]
    lassign [$iterm getAvgXY] found x y
    lassign [[$buffer findITerm A] getAvgXY] found buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance > $far / 2} {
      set output [[$buffer findITerm X] getNet]
      foreach load [$output getITerms] {
        if {[$load getInst] ne $buffer} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    } else {
      set longest [expr {max($longest, $distance)}]
      incr kept
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "SRAM $kept output buffers kept, at most [expr {$longest / $dbu}] um from their pins, $removed taken out"
}

sram_output_buffers
