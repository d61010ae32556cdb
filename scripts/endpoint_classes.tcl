source [file join [file dirname [info script]] .. flow settings.tcl]

# Setup misses of a database (CHECK_DB) by class, with the parasitics of
# SPEF or else estimated from placement. Before the tree a clock gate's own clock pin is ideal, though
# it will run ahead of its flops, so its enable is then judged GATE_EARLY ns
# earlier than the ideal clock gives.
set gate_early [expr {[info exists ::env(GATE_EARLY)] ? $::env(GATE_EARLY) : 0.37}]
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0.0}]   ;# ns, counted as a miss below it
set check_db $::env(CHECK_DB)
set report_path $::env(REPORT)

set_thread_count $::env(THREADS)
read_timing_libs
read_db $check_db

# Once the tree is built its clocks are propagated, and the gates' early
# clock is in the timing itself.
set clock_tree 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set clock_tree 1
    break
  }
}
set ::clock_tree_built $clock_tree
read_constraints
if {$clock_tree} {
  set_propagated_clock [all_clocks]
  set gate_early 0.0
}
set_parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# SLICE REGISTERS
set slice_stage {}
set map_path [file join [file dirname [file dirname $check_db]] slices slice_map.csv]
if {[info exists ::env(SLICE_MAP)] && $::env(SLICE_MAP) ne ""} {
  set map_path $::env(SLICE_MAP)
}
set map [open $map_path]
gets $map
while {[gets $map line] >= 0} {
  set name [string map {\\ {}} [lindex [split $line ,] 0]]
  regsub -all {\[[0-9]+\]_reg$} $name {} stage
  regsub -all {\[[0-9]+\]} $stage {[*]} stage
  regsub {u_lane[01]} $stage {u_lane*} stage
  dict set slice_stage $name $stage
}
close $map
if {![dict size $slice_stage]} {
  error "$map_path names no slice register"
}

# CLASSES
proc owner {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [get_full_name [$pin instance]]
}

set misses {}
set endpoints {}
set counted 0
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200000 \
                    -endpoint_path_count 1 -slack_max [expr {$gate_early + $margin}]] {
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  set start_clock [get_full_name [get_property $path_end startpoint_clock]]
  set end_clock   [get_full_name [get_property $path_end endpoint_clock]]
  set start_inst [owner $start]
  set end_inst   [owner $end]
  set end_master [expr {$end_inst eq "" ? "" : [get_property [get_property [get_cells $end_inst] liberty_cell] name]}]
  set start_master [expr {$start_inst eq "" ? "" : [get_property [get_property [get_cells $start_inst] liberty_cell] name]}]

  if {$end_master eq "sg13g2_slgcp_1"} {
    set slack [expr {$slack - $gate_early}]
    regsub {\.[^.]*$} $end_inst {} unit
    set class "gate enable $unit"
  } elseif {$slack >= $margin} {
    continue
  } elseif {$start_inst eq "" || $end_inst eq ""} {
    set class "port [get_full_name $start] -> [get_full_name $end]"
    regsub -all {\[[0-9]+\]} $class {[*]} class
  } elseif {$start_clock ne $end_clock} {
    set class "crossing $start_clock -> $end_clock"
  } elseif {[string match RM_IHPSG13_* $start_master]} {
    regsub {\.u_macro$} $start_inst {} wrapper
    set class "sram read $wrapper"
  } elseif {[dict exists $slice_stage $end_inst]} {
    set class "slice [dict get $slice_stage $end_inst]"
  } else {
    set unit [join [lrange [split $end_inst .] 0 1] .]
    regsub -all {\[[0-9]+\]} $unit {[*]} unit
    set class "cone $unit"
  }
  if {$slack >= $margin} continue
  incr counted
  lappend endpoints [format "%8.3f  %-40s %s" $slack $class [get_full_name $end]]
  if {![dict exists $misses $class]} {
    dict set misses $class [list 0 $slack [get_full_name $start] [get_full_name $end]]
  }
  lassign [dict get $misses $class] count worst worst_start worst_end
  incr count
  if {$slack < $worst} {
    set worst $slack
    set worst_start [get_full_name $start]
    set worst_end [get_full_name $end]
  }
  dict set misses $class [list $count $worst $worst_start $worst_end]
}

# REPORT
set report [open $report_path w]
puts $report [format "%s at %s ns, gate enables %.2f ns early: %d endpoints under %.3f ns" \
  $check_db $::env(CLK_PERIOD) $gate_early $counted $margin]
puts $report [format "%-52s %6s %8s  %s" class count worst "worst path"]
foreach class [lsort [dict keys $misses]] {
  lassign [dict get $misses $class] count worst worst_start worst_end
  puts $report [format "%-52s %6d %8.3f  %s -> %s" $class $count $worst $worst_start $worst_end]
}
# SRAM READS
# Worst setup slack from each macro's clock pin, whether it fails or not.
puts $report ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [string map {\\ {}} [$inst getName]]
  set path [lindex [find_timing_paths -path_delay max -corner slow -from [get_cells $macro] -sort_by_slack] 0]
  if {$path eq ""} {
    error "no timed path starts at $macro"
  }
  regsub {\.u_macro$} $macro {} wrapper
  puts $report [format "sram read %-8s worst %+.3f ns to %s" $wrapper [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

puts $report "\nEvery failing endpoint\n"
puts $report [join [lsort -real -index 0 $endpoints] "\n"]
close $report
puts "ENDPOINTS $counted failing endpoints in [dict size $misses] classes, written to $report_path"
