source [file join [file dirname [info script]] .. flow settings.tcl]

set database $flow_dir/final/$design.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# AREA BY CLASS
# Classes follow the cell names that the flow stages use.
set classes {macro flop clock_gate clock_buffer hold_delay buffer antenna tie tap fill logic}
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
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set class macro
  } elseif {[string match sg13g2_sdfrbp* $name] || [string match sg13g2_dfrbp* $name]} {
    set class flop
  } elseif {[string match sg13g2_slgcp* $name] || [string match sg13g2_lgcp* $name]} {
    set class clock_gate
  } elseif {([string match sg13g2_buf* $name] || [string match sg13g2_inv* $name]) && [drives_clock $inst]} {
    set class clock_buffer
  } elseif {[string match sg13g2_dlygate* $name]} {
    set class hold_delay
  } elseif {[string match sg13g2_buf* $name]} {
    set class buffer
  } elseif {[string match sg13g2_antenna* $name]} {
    set class antenna
  } elseif {[string match sg13g2_tie* $name]} {
    set class tie
  } elseif {[string match *TAP* [$inst getName]]} {
    set class tap
  } elseif {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
    set class fill
  } else {
    set class logic
  }
  dict set area $class [expr {[dict get $area $class] + $cell_area}]
  dict incr count $class
}

puts [format "core %.1f x %.1f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "%-14s %8s %12s %7s" class cells "area (um2)" "core %"]
set used 0.0
foreach class $classes {
  set class_area [dict get $area $class]
  puts [format "%-14s %8d %12.0f %6.1f%%" $class [dict get $count $class] $class_area [expr {100.0 * $class_area / $core_area}]]
  if {$class ne "fill"} {
    set used [expr {$used + $class_area}]
  }
}
puts [format "utilization without fill %.1f%%" [expr {100.0 * $used / $core_area}]]
