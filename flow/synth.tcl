yosys -import

set flow_dir $::env(FLOW_DIR)/synth
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
              RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set abc_script [file dirname [info script]]/abc.script
set port_cone_script ""
set late_cones       {}
set delay_script     [file dirname [info script]]/abc.script
set abc_delay [expr {round($::env(CLK_PERIOD) * 1000)}]   ;# ps
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

# LIBRARIES
read_liberty -lib $cell_lib
foreach macro $macros {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# ELABORATION
read_slang --top $::env(DESIGN) -G SAD_COLUMNS=$::env(SAD_COLUMNS) --ignore-assertions --no-implicit-memories {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# GENERIC SYNTHESIS
synth -top $::env(DESIGN) -flatten -noabc
delete t:\$print

# Flops are named after the signal they drive, so that equivalence and the
# slice script find them as u_sad.u_col[j].u_column.pipe_*[bit]_reg.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# MAPPING
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

set constraints [open $flow_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

setundef -zero

# A derivative may map the input cones of named registers for delay, where
# its own mapping leaves them short of the period.
if {[llength $late_cones]} {
  set cone_args [list $::env(DESIGN)/c:[lindex $late_cones 0]]
  foreach pattern [lrange $late_cones 1 end] {
    lappend cone_args $::env(DESIGN)/c:$pattern %u
  }
  select -set late_cones {*}$cone_args {%ci*:-[Q,A_DOUT,B_DOUT,GCLK]} {t:$_*} %i
  select -count @late_cones
  abc -script $delay_script -liberty $cell_lib {*}$dont_use_args \
      -constr $flow_dir/abc.constr -D $abc_delay @late_cones
}

# A derivative may map the logic from the input ports to their first
# registers, with its whole input cone, by another script, so that every
# input still reaches a register through at most two gates.
if {$port_cone_script ne ""} {
  select -set port_cones i:* {%co*:-[Q,A_DOUT,B_DOUT,GCLK]} {t:$_*} %i {%ci*:-[Q,A_DOUT,B_DOUT,GCLK]} {t:$_*} %i
  abc -script $port_cone_script -liberty $cell_lib {*}$dont_use_args \
      -constr $flow_dir/abc.constr -D $abc_delay @port_cones
}
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args \
    -constr $flow_dir/abc.constr -D $abc_delay
splitnets
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# REPORTS
check -assert -mapped
set liberty_args [list -liberty $cell_lib]
foreach macro $macros {
  lappend liberty_args -liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
tee -o $flow_dir/stat.txt stat {*}$liberty_args

proc count {pattern} {
  set names [string trim [tee -q -s result.string select -list $pattern]]
  return [expr {$names eq "" ? 0 : [llength [split $names "\n"]]}]
}
set total    [count "$::env(DESIGN)/t:*"]
set buffers  [count "$::env(DESIGN)/t:sg13g2_buf_*"]
set ties     [count "$::env(DESIGN)/t:sg13g2_tie*"]
set flops    [count "$::env(DESIGN)/t:sg13g2_dfrbp*"]
set gates    [count "$::env(DESIGN)/t:sg13g2_slgcp_1"]
set memories [count "$::env(DESIGN)/t:RM_IHPSG13_*"]
set report [open $flow_dir/cells.txt w]
puts $report "sad_columns   $::env(SAD_COLUMNS)"
puts $report "cells         $total"
puts $report "buffers       $buffers"
puts $report "ties          $ties"
puts $report "logic_cells   [expr {$total - $buffers - $ties - $memories}]"
puts $report "flops         $flops"
puts $report "clock_gates   $gates"
puts $report "macros        $memories"
close $report

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/$::env(DESIGN).v
