source [file join [file dirname [info script]] .. flow settings.tcl]

# A synthesized netlist (NETLIST) or a database (CHECK_DB)
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  read_verilog $::env(NETLIST)
  link_design $design
  set source $::env(NETLIST)
} else {
  read_db $::env(CHECK_DB)
  set source $::env(CHECK_DB)
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# CLASSES
# Flops count at their scan twin, as the floorplan counts them. Buffers are
# told apart by the names that the stages give them.
set classes {macro flop clock_gate tie logic synthesis_buffer clock_buffer hold_cell repair_buffer antenna fill}
foreach class $classes {
  dict set area $class 0.0
  dict set count $class 0
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [expr {[[$iterm getNet] getSigType] eq "CLOCK"}]
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [$db findMaster [dict get $scan_twins $name]]
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set inst_name [$inst getName]
  if {[$master isBlock]} {
    set class macro
  } elseif {[string match sg13g2_*dfrbp* $name]} {
    set class flop
  } elseif {[string match sg13g2_*lgcp* $name]} {
    set class clock_gate
  } elseif {[string match sg13g2_tie* $name]} {
    set class tie
  } elseif {[string match sg13g2_antenna* $name]} {
    set class antenna
  } elseif {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
    set class fill
  } elseif {[string match sg13g2_dlygate* $name]} {
    set class hold_cell
  } elseif {([string match sg13g2_buf* $name] || [string match sg13g2_inv* $name]) && [drives_clock $inst]} {
    set class clock_buffer
  } elseif {[string match sg13g2_buf* $name] && [regexp {^(fanout|place|wire|max_|rebuffer|split|input|output|sram_output|sram_branch|hold)} $inst_name]} {
    set class repair_buffer
  } elseif {[string match sg13g2_buf* $name]} {
    set class synthesis_buffer
  } else {
    set class logic
  }
  dict set area $class [expr {[dict get $area $class] + $cell_area}]
  dict incr count $class
}

puts "AREA of $source"
puts [format "%-17s %8s %12s" class cells "area (um2)"]
set total 0.0
foreach class $classes {
  puts [format "%-17s %8d %12.0f" $class [dict get $count $class] [dict get $area $class]]
  set total [expr {$total + [dict get $area $class]}]
}
puts [format "%-17s %8s %12.0f" total "" $total]
