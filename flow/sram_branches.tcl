# SRAM INPUT BRANCHES
# Hold repair puts its delay cells at the first driver on a path whose loads
# still miss hold. Where an SRAM input shares a net or a buffer chain with
# flops, the SRAM's hold delay therefore lands ahead of the fork and the
# flops pay it on their setup paths. Every such pin is given a branch of its
# own that starts on the net of its first driver other than a buffer, so
# that the delay cells go on that branch only.

proc is_sram {inst} {
  return [string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dly)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A net whose loads lead, through repeaters, to SRAM inputs alone. Antenna
# diodes count as no load.
proc feeds_sram_only {net} {
  if {[llength [$net getBTerms]] && [net_driver $net] ne "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL" || [is_sram $inst]} continue
    if {![is_repeater $inst]} {
      return 0
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || ![feeds_sram_only $output]} {
      return 0
    }
  }
  return 1
}

proc sram_branches {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set branch_buffer sg13g2_buf_1

  set added {}
  set moved 0
  set changed {}
  foreach inst [$block getInsts] {
    if {![is_sram $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
      if {[get_property $pin is_clock]} continue

      # Up through repeaters to the source net, keeping the highest element
      # below the first net that also feeds logic other than SRAM inputs.
      set top $iterm
      set shared 0
      while {1} {
        if {!$shared && ![feeds_sram_only $net]} {
          set shared 1
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
        set input [[$driver getInst] findITerm A]
        if {!$shared} {
          set top $input
        }
        set net [$input getNet]
      }
      if {$driver eq "NULL" && [llength [$net getBTerms]] == 0} continue
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      if {!$shared || ($top ne $iterm && [$top getNet] eq $net)} continue

      # Buffer beside the pin
      if {$top eq $iterm} {
        lappend changed [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $branch_buffer -load_pins $pin \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name sram_branch -net_name sram_branch_net]]
        dict set added [$buffer getName] 1
        set top [$buffer findITerm A]
      }

      # Branch onto the source net
      if {[$top getNet] ne $net} {
        lappend changed [$top getNet] $net
        $top disconnect
        $top connect $net
        incr moved
      }
    }
  }

  # After routing, a net whose pins changed loses its wires, so that it is
  # routed again with the nets of the new cells.
  foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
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
  puts "SRAM [dict size $added] branch buffers added, $moved branches moved onto their source nets"
}

sram_branches
