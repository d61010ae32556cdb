source [file join [file dirname [info script]] .. flow settings.tcl]

set database        $flow_dir/final/$design.odb
set insertion_limit 2.7
set skew_limit      0.6
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
}
if {[info exists ::env(INSERTION_LIMIT)] && $::env(INSERTION_LIMIT) ne ""} {
  set insertion_limit $::env(INSERTION_LIMIT)
}
if {[info exists ::env(SKEW_LIMIT)] && $::env(SKEW_LIMIT) ne ""} {
  set skew_limit $::env(SKEW_LIMIT)
}

# CORNER
# The limits hold at the slow corner. CLOCK_CORNER=fast reports the insertion
# that the chip balances against at the fast corner, and checks nothing.
set corner slow
if {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne ""} {
  set corner $::env(CLOCK_CORNER)
}
set_thread_count $::env(THREADS)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set_parasitics
if {$routed} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  set spef [file tempfile spef_path .spef]
  close $spef
  write_spef $spef_path
  read_spef $spef_path
  file delete $spef_path
  set source "extracted from the routing"
} else {
  estimate_parasitics -placement
  set source "estimated from placement"
}
puts "parasitics $source"

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The limits hold for the corner's own delays, so the SDC's OCV derates are
# taken off again.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

# AXI CLOCK
set axi_sinks [all_registers -clock aclk -edge_triggered -clock_pins]
set axi_arrivals {}
foreach pin $axi_sinks {
  lappend axi_arrivals [get_property $pin arrival_max_rise]
}
set axi_arrivals [lsort -real $axi_arrivals]
set axi_total 0.0
foreach arrival $axi_arrivals {
  set axi_total [expr {$axi_total + $arrival}]
}

# SINKS
set sinks [all_registers -clock clk -edge_triggered -clock_pins]
set sram_count 0
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [$inst getName] 1
  }
}
foreach pin $sinks {
  if {[dict exists $srams [get_full_name [$pin instance]]]} {
    incr sram_count
  }
}
set flop_count [expr {[llength $sinks] - $sram_count}]

# INSERTION AND SKEW
set arrivals {}
set missing {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e10 || $arrival < -1e10} {
    lappend missing [get_full_name $pin]
  } else {
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest first_pin
lassign [lindex $arrivals end] latest last_pin
set total 0.0
foreach entry $arrivals {
  set total [expr {$total + [lindex $entry 0]}]
}
set skew [expr {$latest - $earliest}]

puts "corner      $corner"
puts [format "sinks       %d flops, %d SRAM clock pins" $flop_count $sram_count]
puts [format "insertion   min %.3f  mean %.3f  max %.3f ns" $earliest [expr {$total / [llength $arrivals]}] $latest]
puts [format "aclk        %d flops, min %.3f  mean %.3f  max %.3f ns" [llength $axi_arrivals] \
  [lindex $axi_arrivals 0] [expr {$axi_total / [llength $axi_arrivals]}] [lindex $axi_arrivals end]]
puts [format "skew        %.3f ns" $skew]
puts "earliest    $first_pin"
puts "latest      $last_pin"
foreach entry $arrivals {
  if {[dict exists $srams [file dirname [lindex $entry 1]]]} {
    puts [format "sram        %.3f %s" {*}$entry]
  }
}

# Arrival histogram in 100 ps bins
set bins {}
foreach entry $arrivals {
  dict incr bins [expr {int(floor([lindex $entry 0] * 10))}]
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "  %.1f ns  %d" [expr {$bin / 10.0}] [dict get $bins $bin]]
}

# GATED FLOPS
# A flop is gated when its clock net, followed up through clock buffers,
# reaches a clock gate before the clock port.
set gated 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match "sg13g2_*df*" [$master getName]]} {
    continue
  }
  incr flops
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_master [[$driver getInst] getMaster]
    if {[$driver_master getName] eq "sg13g2_slgcp_1"} {
      incr gated
      break
    }
    if {![string match "sg13g2_buf_*" [$driver_master getName]] && ![string match "sg13g2_inv_*" [$driver_master getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
puts [format "gated       %d of %d flops (%.1f%%) behind a clock gate" $gated $flops [expr {100.0 * $gated / $flops}]]

# RESULT
if {$corner ne "slow"} {
  puts "corner $corner reported, limits not checked"
  exit 0
}
set faults {}
if {$sram_count == 0 || $flop_count == 0} {
  lappend faults "no flop or SRAM clock pin found on clk"
}
if {[llength $missing]} {
  lappend faults "[llength $missing] sinks without a clock arrival, first [lindex $missing 0]"
}
if {$latest > $insertion_limit} {
  lappend faults [format "insertion %.3f ns above %.3f ns at %s" $latest $insertion_limit $last_pin]
}
if {$skew > $skew_limit} {
  lappend faults [format "skew %.3f ns above %.3f ns" $skew $skew_limit]
}
if {[llength $faults]} {
  puts "FAIL clock_insertion: [join $faults {; }]"
  exit 1
}
puts "PASS clock_insertion"
