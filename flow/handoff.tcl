source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
set mode   $::env(MODE)
if {$corner ni {slow typ fast} || $mode ni {func shift}} {
  error "CORNER must be slow, typ or fast and MODE func or shift, not '$corner' and '$mode'"
}
set handoff  $flow_dir/handoff
set database $flow_dir/final/$design.odb
file mkdir $handoff

# ONE CORNER
# Each corner has a session of its own. With several corners loaded, the fast
# model takes the slow corner's delays and hides hold misses at the top.
set typ_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro $macros {
  lappend typ_libs $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# The slow functional session writes the physical views and the parasitics
# that the other sessions read.
set first [expr {$corner eq "slow" && $mode eq "func"}]

# PHYSICAL VIEWS
# Written ahead of extraction, which drops the router's patches.
if {$first} {
  file copy -force $flow_dir/final/$design.gds $handoff/$design.gds

  # Fill and decap cells carry no signal and are left out of the logical
  # netlist. Antenna diodes and tie cells sit on signal nets and stay. The kit
  # has no tap cells.
  write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $handoff/$design.v
  write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_* sg13g2_decap_*} $handoff/$design.pg.v
  write_verilog -include_pwr_gnd $handoff/$design.phys.v
}

# LEF ABSTRACT
# The writer obstructs TopMetal1 over the whole block, on top of the block's
# own supply pins, and stops its obstructions at the last shape rather than at
# the outline. Its OBS section is replaced: Metal1 to Metal5 are covered to the
# outline, and TopMetal1 everywhere but the straps, so that the chip's TopVia2
# can land on them. TopMetal2 stays free for the chip.
if {$first} {
  set straps {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          error "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
        }
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set width  [$die xMax]
  set height [$die yMax]
  set obstructions {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend obstructions [list $layer 0 0 $width $height]
  }

  # TopMetal1 is cut into vertical slabs at the strap edges, and each slab is
  # obstructed where no strap covers it.
  set edges [list 0 $width]
  foreach strap $straps {
    lappend edges [lindex $strap 0] [lindex $strap 2]
  }
  set edges [lsort -integer -unique $edges]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach strap $straps {
      lassign $strap strap_left strap_bottom strap_right strap_top
      if {$strap_left <= $left && $strap_right >= $right} {
        lappend spans [list $strap_bottom $strap_top]
      }
    }
    set bottom 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span span_bottom span_top
      if {$span_bottom > $bottom} {
        lappend obstructions [list $supply_layer $left $bottom $right $span_bottom]
      }
      set bottom [expr {max($bottom, $span_top)}]
    }
    if {$bottom < $height} {
      lappend obstructions [list $supply_layer $left $bottom $right $height]
    }
  }

  set obs "  OBS\n"
  set current ""
  foreach obstruction $obstructions {
    lassign $obstruction layer x0 y0 x1 y1
    if {$layer ne $current} {
      append obs "    LAYER $layer ;\n"
      set current $layer
    }
    append obs "     RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;\n"
  }
  append obs "  END\n"

  set raw_lef $handoff/$design.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef
  set source [open $raw_lef]
  set text [read $source]
  close $source
  set start [string first "\n  OBS\n" $text]
  set end   [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "$raw_lef has no OBS section to replace"
  }
  set target [open $handoff/$design.lef w]
  puts -nonewline $target [string replace $text [expr {$start + 1}] [expr {$end + 6}] $obs]
  close $target
  file delete $raw_lef
}

# SLICE MAP
# Every slice register as the routed database holds it, with the row and the
# site index it sits on.
if {$first} {
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict lappend rows $row_y [list $row $row_x]
  }
  set scripted [open $flow_dir/place/slice_map.csv]
  gets $scripted
  set map [open $handoff/slice_map.csv w]
  puts $map "instance,row,site,x,y,orientation"
  while {[gets $scripted line] >= 0} {
    set name [lindex [split $line ,] 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "slice register $name is not in $database"
    }
    lassign [$inst getLocation] x y
    set site ""
    if {[dict exists $rows $y]} {
      foreach entry [dict get $rows $y] {
        lassign $entry row row_x
        set index [expr {($x - $row_x) / [$row getSpacing]}]
        if {($x - $row_x) % [$row getSpacing] == 0 && $index >= 0 && $index < [$row getSiteCount]} {
          set site [list [$row getName] $index]
        }
      }
    }
    if {$site eq ""} {
      error "slice register $name at [microns $x] [microns $y] is on no row site"
    }
    puts $map [join [list $name {*}$site [microns $x] [microns $y] [$inst getOrient]] ,]
  }
  close $scripted
  close $map
}

# PARASITICS
# The kit ships nominal extraction rules only. As in the sign-off, the max and
# min views are the nominal extraction with every capacitance scaled by 1.12
# and 0.88 through the SPEF header's C_UNIT, and resistance is left as
# extracted. The slow corner reads max, typ nom and fast min.
set rc_scale  {max 1.12 nom 1 min 0.88}
set corner_rc {slow max typ nom fast min}
if {$first} {
  define_process_corner -ext_model_index 0 nom
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $handoff/${design}_nom.spef

  foreach rc {max min} {
    set source [open $handoff/${design}_nom.spef]
    set target [open $handoff/${design}_$rc.spef w]
    while {[gets $source line] >= 0 && $line ne "*C_UNIT 1 PF"} {
      puts $target $line
    }
    if {[eof $source]} {
      error "${design}_nom.spef has no '*C_UNIT 1 PF' header to scale"
    }
    puts $target "*C_UNIT [dict get $rc_scale $rc] PF"
    fcopy $source $target
    close $source
    close $target
  }
}
read_spef $handoff/${design}_[dict get $corner_rc $corner].spef

# CONSTRAINTS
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
set flow_sdc constraints/$mode.sdc      ;# the file read_constraints reads
read_constraints
set_propagated_clock [all_clocks]
puts "clock drivers held back from the model: [llength $held_drivers]"

# Extracted slack at this corner
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING MODEL
set raw_model $handoff/${design}_$corner.raw.lib
if {$mode eq "func"} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $raw_model
}

# SDC
rename set_driving_cell {}
rename sdc_driving_cell set_driving_cell
foreach command $held_drivers {
  set_driving_cell {*}$command
}
if {$corner eq "slow"} {
  set sdc $handoff/${design}_$mode.sdc
  write_sdc -no_timestamp -digits 4 $sdc.raw

  # Read back against the hand-off netlist, since the reference pins name
  # escaped register instances.
  set sdc_check [file tempfile sdc_check_path .tcl]
  foreach lib $slow_libs {
    puts $sdc_check [list read_liberty $lib]
  }
  puts $sdc_check [list read_verilog $handoff/$design.v]
  puts $sdc_check [list link_design $design]
  puts $sdc_check [list read_sdc $sdc.raw]
  puts $sdc_check {puts "SDC read back with [llength [all_clocks]] clocks"}
  close $sdc_check
  try {
    set text [exec sta -no_init -exit $sdc_check_path 2>@1]
  } finally {
    file delete $sdc_check_path
  }
  puts [lindex [split [string trim $text] "\n"] end]
  if {[regexp -line {^(Warning|Error)} $text] || ![string match "*SDC read back with [llength [all_clocks]] clocks*" $text]} {
    error "[file tail $sdc] does not read back cleanly:\n$text"
  }
  file rename -force $sdc.raw $sdc
}

# LIBERTY
# The model writer gives the supply pins as plain inputs, leaves the semicolon
# off the area and counts only the cells in it. The supply pins become pg_pin
# groups at the corner's voltage, and the area is the outline's. The model is
# written last, so that make sees it only after a complete session.
if {$mode eq "func"} {
  set source [open $raw_model]
  set text [read $source]
  close $source
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "$raw_model has no nom_voltage"
  }
  set voltage_maps ""
  foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    append voltage_maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
    set pg_pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : primary_[string tolower $type];\n    }"
    if {![regsub [format {pin\("%s"\) \{[^{}]*\}} $name] $text $pg_pin text]} {
      error "$raw_model has no plain pin group for $name"
    }
  }
  set area [format %.3f [expr {[microns [$die dx]] * [microns [$die dy]]}]]
  if {![regsub {\n    area : [0-9.]+ *;?\n} $text "\n    area : $area;\n" text]
      || ![regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text]} {
    error "$raw_model has no cell area or nom_voltage line to rewrite"
  }
  set target [open $handoff/${design}_$corner.lib w]
  puts -nonewline $target $text
  close $target
  file delete $raw_model
}
