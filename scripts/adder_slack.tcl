source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(CHECK_DB)
set report   $::env(OUT)
set spef     ""
set period   $::env(CLK_PERIOD)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef $::env(SPEF)
}

# LIBRARIES AND DATABASE
# The slow corner alone is loaded, as sign-off does for each corner.
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# PARASITICS
# The SPEF goes in ahead of the SDC because the port budgets are set from the
# registers' mean clock arrival, which depends on it.
if {$spef ne ""} {
  read_spef $spef
  set source "read from $spef"
} else {
  set_parasitics
  estimate_parasitics -placement
  set source "estimated from placement"
}

# CLOCK TREE
# The tree's nets carry the CLOCK type. Before the tree the clocks stay ideal.
set clock_tree 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set clock_tree 1
    break
  }
}

# CONSTRAINTS
# The functional constraints take the core period from CLK_PERIOD.
set ::env(CLK_PERIOD) $period
set ::clock_tree_built $clock_tree
read_sdc constraints/func.sdc
foreach sdc $extra_sdc {
  read_sdc $sdc
}
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# ADDER STAGES
# Adder, its instances, and the registers that capture the stage. Adders in
# series in one stage share a row.
set stages {
  {SAD pair and quad sums}   {u_sad.u_col[*].u_column.g_pair[*].u_add u_sad.u_col[*].u_column.g_quad[*].u_add}
                             {u_sad.u_col[*].u_column.pipe_sum[*]_reg}
  {SAD row sum, accumulator} {u_sad.u_col[*].u_column.u_row_add u_sad.u_col[*].u_column.u_acc_add}
                             {u_sad.u_col[*].u_column.pipe_acc[*]_reg}
  {Blend difference}         {u_blend.u_lane*.u_cur_minus_ref u_blend.u_lane*.u_ref_minus_cur}
                             {u_blend.u_lane*.pipe_diff_1[*]_reg u_blend.u_lane*.pipe_abs_1[*]_reg}
  {Noise product}            {u_blend.u_lane*.u_noise_add}
                             {u_blend.u_lane*.pipe_index_2[*]_reg}
  {Blend sum}                {u_blend.u_lane*.u_blend_add}
                             {u_blend.u_lane*.pipe_filt_4[*]_reg}
}

set lines {}
lappend lines "database   $database"
lappend lines "parasitics $source"
lappend lines "clocks     [expr {$clock_tree ? "propagated" : "ideal"}], clk at $period ns, slow_1p08V_125C"
lappend lines ""
lappend lines [format "%-25s  %-79s  %-68s  %9s  %8s  %s" adder instances "capture registers" endpoints "slack ns" "worst from"]

foreach {adder instances captures} $stages {
  set ends {}
  foreach pattern $captures {
    set pins [get_pins -quiet $pattern/D]
    if {![llength $pins]} {
      error "capture pattern $pattern matches no register"
    }
    lappend ends {*}$pins
  }
  set path [lindex [find_timing_paths -path_delay max -to $ends -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "no constrained path ends at $captures"
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  lappend lines [format "%-25s  %-79s  %-68s  %9d  %8.3f  %s" \
    $adder [join $instances ,] [join $captures ,] [llength $ends] $slack $start]
}

# ALL ENDPOINTS
lappend lines ""
lappend lines [format "worst setup slack over all endpoints %.3f ns" [sta::worst_slack -max]]

set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
