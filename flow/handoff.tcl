source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  error "CORNER must be slow or fast, not '$corner'"
}
set handoff  $flow_dir/handoff
set database $flow_dir/final/$design.odb
file mkdir $handoff

# ONE CORNER
# Each corner has a session of its own. With both corners loaded, the fast
# model takes the slow corner's delays and hides hold misses at the top.
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# PHYSICAL VIEWS
# Written ahead of extraction, which drops the router's patches. Metal1 to
# Metal5 are obstructed over the whole block and TopMetal2 stays free for the
# chip's straps.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  write_verilog -remove_cells {sg13g2_fill_*} $handoff/$design.v
  write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $handoff/$design.pg.v
  file copy -force $flow_dir/final/$design.gds $handoff/$design.gds
  file copy -force $flow_dir/place/slice_map.csv $handoff/slice_map.csv
}

# PARASITICS
# The kit's rules hold one process corner, so both views carry the same RC.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $handoff/${design}_$corner.spef
read_spef $handoff/${design}_$corner.spef

# FUNCTIONAL CONSTRAINTS
# write_timing_model adds a clock port's driving cell to every arc of that
# clock, while the chip's own tree drives clk and aclk. Their drivers are held
# back until the model is written, then set again for the SDC.
set held_drivers {}
rename set_driving_cell sdc_driving_cell
proc set_driving_cell {args} {
  global held_drivers
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  if {![llength $clock_ports]} {
    error "set_driving_cell comes before create_clock, so clock ports can't be told apart"
  }
  set others {}
  foreach port [sta::get_ports_error ports [lindex $args end]] {
    if {[get_full_name $port] in $clock_ports} {
      lappend held_drivers [lreplace $args end end $port]
    } else {
      lappend others $port
    }
  }
  if {[llength $others]} {
    sdc_driving_cell {*}[lreplace $args end end $others]
  }
}

set ::clock_tree_built 1
set flow_sdc constraints/func.sdc      ;# the file read_constraints reads
read_constraints
set_propagated_clock [all_clocks]
puts "clock drivers held back from the model: [llength $held_drivers]"

# Extracted slack at this corner
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib

# SDC
rename set_driving_cell {}
rename sdc_driving_cell set_driving_cell
foreach command $held_drivers {
  set_driving_cell {*}$command
}
if {$corner eq "slow"} {
  write_sdc -no_timestamp -digits 4 $handoff/${design}_func.sdc

  # Read back against the hand-off netlist, since the reference pins name
  # escaped register instances.
  set sdc_check [file tempfile sdc_check_path .tcl]
  foreach lib $slow_libs {
    puts $sdc_check [list read_liberty $lib]
  }
  puts $sdc_check [list read_verilog $handoff/$design.v]
  puts $sdc_check [list link_design $design]
  puts $sdc_check [list read_sdc $handoff/${design}_func.sdc]
  puts $sdc_check {puts "SDC read back with [llength [all_clocks]] clocks"}
  close $sdc_check
  try {
    set text [exec sta -no_init -exit $sdc_check_path 2>@1]
  } finally {
    file delete $sdc_check_path
  }
  puts [lindex [split [string trim $text] "\n"] end]
  if {[regexp -line {^(Warning|Error)} $text] || ![string match "*SDC read back with [llength [all_clocks]] clocks*" $text]} {
    error "${design}_func.sdc does not read back cleanly:\n$text"
  }
}

# VIEW CHECK
# A fresh session reads the LEF and the models as the chip will, links them
# under a small top and reports the arcs of a few ports. The fast session
# also reads the slow model, so that both clock-to-output delays are compared.
set views [expr {$corner eq "slow" ? {slow} : {slow fast}}]

# Pins and straps of the block
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set signal_count 0
set straps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    set count 0
    foreach swire [[$bterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $supply_layer} {
          incr count
        }
      }
    }
    dict set straps [$bterm getName] $count
  } else {
    incr signal_count
  }
}

foreach file [concat [list $handoff/$design.lef] [lmap view $views {string cat $handoff/${design}_$view.lib}]] {
  if {![file exists $file] || [file mtime $file] < [file mtime $database]} {
    error "$file is missing or older than $database; write the slow corner first"
  }
}

set top [file tempfile top_path .v]
puts $top "module handoff_top (clk, aclk, cur_valid, rgb_valid, axi_rvalid);
  input clk, aclk, cur_valid;
  output rgb_valid, axi_rvalid;
  $design u_block (.clk(clk), .aclk(aclk), .cur_valid(cur_valid), .rgb_valid(rgb_valid), .axi_rvalid(axi_rvalid));
endmodule"
close $top

set check [file tempfile check_path .tcl]
puts $check [list set tech_lef $tech_lef]
puts $check [list set lef $handoff/$design.lef]
puts $check [list set design $design]
puts $check [list set handoff $handoff]
puts $check [list set views $views]
puts $check [list set top_path $top_path]
puts $check [list set supply_layer $supply_layer]
puts $check [list set signal_count $signal_count]
puts $check [list set straps $straps]
puts $check [list set core [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]]
puts $check {
  read_lef $tech_lef
  read_lef $lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "$lef has no macro $design"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  proc microns {box} {
    global dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
  }
  set faults {}

  # Signal pins on the outline
  set signals 0
  set off_edge {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr signals
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lassign [microns $box] left bottom right upper
        if {$left > 0 && $bottom > 0 && $right < $width && $upper < $height} {
          lappend off_edge [$mterm getName]
        }
      }
    }
  }
  puts "LEF signal pins $signals of $signal_count, [llength $off_edge] off the outline"
  if {$signals != $signal_count} {
    lappend faults "$signals signal pins in the LEF, $signal_count on the block"
  }
  if {[llength $off_edge]} {
    lappend faults "pins off the outline: [lrange $off_edge 0 9]"
  }

  # Supply pins on the straps
  dict for {name count} $straps {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend faults "no supply pin $name"
      continue
    }
    set rects 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          lappend faults "$name has a shape on [[$box getTechLayer] getName]"
        }
        incr rects
      }
    }
    puts "LEF $name [$mterm getSigType] $rects shapes on $supply_layer, $count straps on the block"
    if {$rects != $count} {
      lappend faults "$name has $rects shapes for $count straps"
    }
  }

  # Obstructions over the core
  set covered {}
  foreach box [$master getObstructions] {
    lassign [microns $box] left bottom right upper
    lassign $core core_left core_bottom core_right core_upper
    if {$left <= $core_left && $bottom <= $core_bottom && $right >= $core_right && $upper >= $core_upper} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  puts "LEF obstructions over the core on [lsort -unique $covered]"
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $covered} {
      lappend faults "no obstruction covers the core on $layer"
    }
  }
  if {"TopMetal2" in $covered} {
    lappend faults "TopMetal2 is obstructed"
  }

  # Models
  define_corners {*}$views
  foreach view $views {
    read_liberty -corner $view $handoff/${design}_$view.lib
  }
  read_verilog $top_path
  link_design handoff_top
  create_clock -name clk  -period 8.333  [get_ports clk]
  create_clock -name aclk -period 16.666 [get_ports aclk]
  set_propagated_clock [all_clocks]
  set_input_delay  0 -clock clk  [get_ports cur_valid]
  set_output_delay 0 -clock clk  [get_ports rgb_valid]
  set_output_delay 0 -clock aclk [get_ports axi_rvalid]

  set delays {}
  foreach view $views {
    report_checks -scenes $view -from [get_ports cur_valid] -format full -digits 3
    report_checks -scenes $view -to [get_ports rgb_valid] -format full -digits 3
    report_checks -scenes $view -to [get_ports axi_rvalid] -format full -digits 3
    set ends [find_timing_paths -scenes $view -to [get_ports rgb_valid] -path_delay max]
    if {![llength $ends]} {
      lappend faults "no clock-to-output arc to rgb_valid in the $view model"
      continue
    }
    set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
    puts [format "clock to output, clk to rgb_valid, %s model: %.3f ns" $view $arrival]
    dict set delays $view $arrival
  }
  if {[dict exists $delays slow] && [dict exists $delays fast] && [dict get $delays fast] >= [dict get $delays slow]} {
    lappend faults "the fast model's clock to output is not below the slow model's"
  }

  if {[llength $faults]} {
    error "hand-off views: [join $faults {; }]"
  }
  puts "hand-off views read back cleanly at [join $views { and }]"
}
close $check

try {
  exec openroad -no_init -exit -threads $::env(THREADS) $check_path >@ stdout 2>@ stderr
} finally {
  file delete $check_path $top_path
}
