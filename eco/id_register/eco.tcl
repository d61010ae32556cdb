source [file join [file dirname [info script]] ../../flow/settings.tcl]
set ::clock_tree_built 1

set_thread_count $::env(THREADS)
read_timing_libs
read_db $::env(START_DB)
read_constraints
set_dont_use $dont_use
set_parasitics
set_routing_layers -signal $signal_layers -clock $signal_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set final $flow_dir/final
file mkdir $final

# ID VALUE
set block_code 0x5254
set major      1
set minor      1
set id_value   [expr {($block_code << 16) | ($major << 8) | $minor}]
set id_word    0x00C
set prefix     u_cfg.u_regs.id

# START STATE
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
set start_fill_count 0

proc registers {pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> bit]} {
      dict set found $bit $inst
    }
  }
  if {[dict size $found] != $count} {
    error "[dict size $found] registers match $pattern, expected $count"
  }
  return $found
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

set rdata_flops [registers {^u_cfg\.u_regs\.axi_rdata\\\[(\d+)\\\]_reg$} 32]
set word_flops  [registers {^u_cfg\.u_regs\.ar_word\\\[(\d+)\\\]_reg$} 10]

# FILL SLOTS
# A new cell takes the place of a run of abutting fill cells as close as
# possible to its target, preferring a run of exactly its width, so that fill
# is taken out only where a new cell goes. A remainder is filled again.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set row_orient {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orient $y [$row getOrient]
}
set fill_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] [$inst getName]]
    incr start_fill_count
  }
}
dict for {y cells} $fill_rows {
  dict set fill_rows $y [lsort -integer -index 0 $cells]
}
set fill_added   0
set fill_reach   [expr {60 * $dbu}]
set misfit_cost  [expr {20 * $dbu}]

proc place_in_fill {inst target_x target_y} {
  global block db fill_rows row_orient fill_masters fill_added fill_reach misfit_cost
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost {}
  dict for {y cells} $fill_rows {
    set dy [expr {abs($y - $target_y)}]
    if {$dy > $fill_reach} continue
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $cells $first] x
      set dx [expr {abs($x - $target_x)}]
      if {$dx > $fill_reach} continue
      set end $x
      for {set last $first} {$last < $count} {incr last} {
        lassign [lindex $cells $last] cell_x cell_width
        if {$cell_x != $end} break
        set end [expr {$cell_x + $cell_width}]
        if {$end - $x >= $width} break
      }
      if {$end - $x < $width} continue
      set cost [expr {$dx + $dy + ($end - $x > $width ? $misfit_cost : 0)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $y $first $last $x $end]
      }
    }
  }
  if {$best eq ""} {
    error "no run of fill cells within reach of [$inst getName]"
  }

  lassign $best y first last x end
  set cells [dict get $fill_rows $y]
  foreach cell [lrange $cells $first $last] {
    odb::dbInst_destroy [$block findInst [lindex $cell 2]]
  }
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  set remainder {}
  set fill_x [expr {$x + $width}]
  foreach master_name $fill_masters {
    set master [$db findMaster $master_name]
    while {$end - $fill_x >= [$master getWidth]} {
      set name ECO_FILL_$fill_added
      set fill [odb::dbInst_create $block $master $name]
      $fill setOrient [dict get $row_orient $y]
      $fill setLocation $fill_x $y
      $fill setPlacementStatus PLACED
      lappend remainder [list $fill_x [$master getWidth] $name]
      set fill_x [expr {$fill_x + [$master getWidth]}]
      incr fill_added
    }
  }
  dict set fill_rows $y [lreplace $cells $first $last {*}$remainder]
}

proc center {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# NETLIST EDITS
proc add_cell {master_name name} {
  global db block
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  return [odb::dbInst_create $block $master $name]
}

proc add_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  lappend ::new_nets $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

set new_nets {}
set changed_nets {}

# The incremental router takes its snapshot before the netlist changes.
global_route -start_incremental

# SELECT DECODE
# ar_word equal to 0x00C: bits 3 and 2 high, the other eight low.
set ones  {}
set zeros {}
for {set bit 0} {$bit < 10} {incr bit} {
  if {($id_word >> $bit) & 1} {
    lappend ones [pin_net [dict get $word_flops $bit] Q]
  } else {
    lappend zeros [pin_net [dict get $word_flops $bit] Q]
  }
}
if {[llength $ones] != 2} {
  error "the decode expects two high address bits"
}
lappend changed_nets {*}$ones {*}$zeros

set select [add_net ${prefix}_select]
set decode {}
foreach half {0 1} {
  set nor [add_cell sg13g2_nor4_1 ${prefix}_decode_low_$half]
  set low [add_net ${prefix}_low_$half]
  foreach pin {A B C D} net [lrange $zeros [expr {4 * $half}] [expr {4 * $half + 3}]] {
    connect $nor $pin $net
  }
  connect $nor Y $low
  lappend decode $nor $low
}
set and [add_cell sg13g2_and4_1 ${prefix}_decode]
connect $and A [lindex $decode 1]
connect $and B [lindex $decode 3]
connect $and C [lindex $ones 0]
connect $and D [lindex $ones 1]
connect $and X $select

# BIT GATES
# Release bits 15:0 get an a21o each, with both ties beside it. Block-code
# bits that are 1 get an or2, and bits that are 0 keep their 1.0 path.
set gates {}
set ties {}
for {set bit 0} {$bit < 32} {incr bit} {
  set value [expr {($id_value >> $bit) & 1}]
  if {$bit >= 16 && !$value} continue
  set flop [dict get $rdata_flops $bit]
  set old [pin_net $flop D]
  lappend changed_nets $old
  set word [add_net ${prefix}_word_$bit]
  [$flop findITerm D] disconnect
  connect $flop D $word

  if {$bit < 16} {
    set gate [add_cell sg13g2_a21o_1 ${prefix}_gate_$bit]
    connect $gate B1 $old
    connect $gate X $word
    set high [add_cell sg13g2_tiehi ${prefix}_tiehi_$bit]
    set low  [add_cell sg13g2_tielo ${prefix}_tielo_$bit]
    set level [add_net ${prefix}_release_$bit]
    connect $gate A2 $level
    if {$value} {
      connect $high L_HI $level
    } else {
      connect $low L_LO $level
    }
    lappend gates [list $gate A1 $flop]
    lappend ties [list $high $low $gate]
  } else {
    set gate [add_cell sg13g2_or2_1 ${prefix}_gate_$bit]
    connect $gate B $old
    connect $gate X $word
    lappend gates [list $gate A $flop]
  }
}

# SELECT BUFFERS
# At most eight gates on each buffer, the kit's fanout limit, grouped from
# west to east.
set gates [lsort -command {apply {{a b} {
  expr {[lindex [[lindex $a 2] getLocation] 0] - [lindex [[lindex $b 2] getLocation] 0]}
}}} $gates]
set buffer_count [expr {([llength $gates] + 7) / 8}]
set group_size [expr {([llength $gates] + $buffer_count - 1) / $buffer_count}]
set buffers {}
for {set index 0} {$index < $buffer_count} {incr index} {
  set buffer [add_cell sg13g2_buf_2 ${prefix}_select_buffer_$index]
  set branch [add_net ${prefix}_select_$index]
  connect $buffer A $select
  connect $buffer X $branch
  set members [lrange $gates [expr {$index * $group_size}] [expr {($index + 1) * $group_size - 1}]]
  foreach member $members {
    lassign $member gate pin
    connect $gate $pin $branch
  }
  lappend buffers [list $buffer $members]
}

# PLACEMENT
# Every start cell keeps its place. Gates go beside their flops, ties beside
# their gate, buffers at the middle of their gates and the decode between the
# address flops and the buffers.
foreach member $gates {
  lassign $member gate pin flop
  lassign [$flop getLocation] x y
  place_in_fill $gate $x $y
}
foreach tie_pair $ties {
  lassign $tie_pair high low gate
  lassign [$gate getLocation] x y
  place_in_fill $high $x $y
  place_in_fill $low $x $y
}
set buffer_cells {}
foreach entry $buffers {
  lassign $entry buffer members
  place_in_fill $buffer {*}[center [lmap member $members {lindex $member 0}]]
  lappend buffer_cells $buffer
}
lassign [center [dict values $word_flops]] word_x word_y
lassign [center $buffer_cells] buffer_x buffer_y
place_in_fill [lindex $decode 0] $word_x $word_y
place_in_fill [lindex $decode 2] $word_x $word_y
place_in_fill $and [expr {($word_x + $buffer_x) / 2}] [expr {($word_y + $buffer_y) / 2}]

# ADDRESS FANOUT
# A decode input can take an address bit over the kit's fanout limit of 8.
# A buffer beside the decode gate then drives the decode pin and the old load
# nearest to it, so the address flop keeps its count.
set fanout_buffers 0
foreach net [concat $ones $zeros] {
  set loads {}
  set decode_pin ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match ${prefix}_decode* [[$iterm getInst] getName]]} {
      set decode_pin $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 8 || $decode_pin eq ""} continue
  lassign [[$decode_pin getInst] getLocation] decode_x decode_y
  set nearest ""
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $decode_x) + abs($y - $decode_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $iterm
      set best $distance
    }
  }
  set buffer [add_cell sg13g2_buf_1 ${prefix}_fanout_buffer_$fanout_buffers]
  set branch [add_net ${prefix}_fanout_$fanout_buffers]
  connect $buffer A $net
  connect $buffer X $branch
  foreach iterm [list $decode_pin $nearest] {
    $iterm disconnect
    $iterm connect $branch
  }
  place_in_fill $buffer $decode_x $decode_y
  incr fanout_buffers
}
puts "ECO $fanout_buffers address fanout buffers"

# HOLD
# Only the flops behind the new gates have new paths. One delay cell goes in
# front of any whose hold slack with placement parasitics is under the margin.
estimate_parasitics -placement
set hold_margin 0.1
set hold_cells 0
foreach member $gates {
  lassign $member gate pin flop
  set flop_name [string map {\\ {}} [$flop getName]]
  set slack [get_property [get_pins $flop_name/D] slack_min]
  set setup [get_property [get_pins $flop_name/D] slack_max]
  puts [format "ECO %-32s hold %7.3f setup %7.3f" $flop_name $slack $setup]
  if {$slack < $hold_margin} {
    set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $flop_name/D] \
      -buffer_name ${prefix}_hold_$hold_cells -net_name ${prefix}_hold_net_$hold_cells]]
    lappend new_nets [pin_net $cell X]
    lassign [$flop getLocation] x y
    place_in_fill $cell $x $y
    incr hold_cells
  }
}

# ELECTRICAL
# The new nets are short and the buffers take eight loads at most; this
# confirms it before routing, with the fanout of every touched net.
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [utl::redirectStringEnd]
if {[string first $prefix $electrical] >= 0} {
  puts $electrical
  error "electrical limits broken beside the new cells"
}
foreach net [concat $new_nets $changed_nets] {
  set load_count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr load_count
    }
  }
  if {$load_count > 8} {
    error "[$net getName] drives $load_count pins, over the fanout limit of 8"
  }
}

check_placement -verbose

# ROUTING
set touched {}
foreach net [concat $new_nets $changed_nets] {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $final/drc.rpt -verbose 1

# ANTENNAS
# repair_antennas legalizes its diodes with the detailed placer, which finds
# no free site among the fill (DPL-0036). A diode therefore goes beside every
# violating gate pin by hand, in fill like the other new cells, and its net
# is routed again.
proc violating_pins {report_file} {
  set pins {}
  set net ""
  set pin ""
  set fh [open $report_file]
  while {[gets $fh line] >= 0} {
    if {[regexp {^\s*Net:\s*(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s*(\S+)} $line -> pin]} {
    } elseif {[string match -nocase *violated* $line] && $pin ne ""} {
      dict set pins $pin $net
    }
  }
  close $fh
  return $pins
}

set round 0
set diodes 0
while {[check_antennas -report_file $final/antenna_$round.rpt] && $round < 3} {
  set pins [violating_pins $final/antenna_$round.rpt]
  if {![dict size $pins]} {
    error "check_antennas found violations that $final/antenna_$round.rpt does not name"
  }
  global_route -start_incremental
  dict for {pin net_name} $pins {
    set gate [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set net  [$block findNet $net_name]
    if {$gate eq "NULL" || $net eq "NULL"} {
      error "antenna report names $pin on $net_name, which the database does not hold"
    }
    set diode [add_cell sg13g2_antennanp ${prefix}_diode_$diodes]
    connect $diode A $net
    lassign [$gate getLocation] x y
    place_in_fill $diode $x $y
    dict set touched [$net getName] $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr diodes
  }
  global_route -end_incremental
  detailed_route -output_drc $final/drc.rpt -verbose 1
  incr round
}
if {[check_antennas]} {
  error "antenna violations left after $round rounds"
}
global_connect
check_placement -verbose

# REPORT
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
set added_count 0
set added_fill 0
foreach {master count} [lsort -stride 2 $added] {
  puts [format "ECO added %-24s %4d" $master $count]
  incr added_count $count
  if {$master in $fill_masters} {
    incr added_fill $count
  }
}
set start_fill 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [[$inst getMaster] getName] in $fill_masters} {
    incr start_fill
  }
}
puts "ECO $added_count cells added, [expr {$added_count - $added_fill}] of them logic and $added_fill fill"
puts "ECO [expr {$start_fill_count - $start_fill}] fill cells of the start database $::env(START_DB) taken out"
puts "ECO [dict size $touched] nets routed again, [llength $new_nets] of them new, $hold_cells hold cells, $diodes diodes in $round antenna rounds"

# DATABASE, DEF AND NETLIST
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells {sg13g2_fill_*} $final/$design.v

# SLACK AFTER
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $final/eco.spef
read_spef $final/eco.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach member $gates {
  set flop_name [string map {\\ {}} [[lindex $member 2] getName]]
  puts [format "ECO routed %-32s hold %7.3f setup %7.3f" $flop_name \
    [get_property [get_pins $flop_name/D] slack_min] [get_property [get_pins $flop_name/D] slack_max]]
}

# GDS
source [file join [file dirname [info script]] stream_gds.tcl]
