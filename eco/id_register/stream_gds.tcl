# As in the flow's finishing step, the KLayout technology names the LEFs by
# absolute path in a run-time copy next to the DEF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lefs [list $tech_lef $cell_lef]
set gds_files [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach macro $macros {
  lappend lefs $kit/sg13g2_sram/lef/$macro.lef
  lappend gds_files $kit/sg13g2_sram/gds/$macro.gds
}
set source [open $platform/sg13g2.lyt]
set technology [read $source]
close $source
set lef_lines [join [lmap lef $lefs {string cat "<lef-files>" [file normalize $lef] "</lef-files>"}] "\n   "]
set technology [string map [list "<lef-files></lef-files>" $lef_lines \
  "<map-file>sg13g2.map</map-file>" "<map-file>$platform/sg13g2.map</map-file>"] $technology]
set target [open $final/klayout.lyt w]
puts -nonewline $target $technology
close $target

set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_1P_BITKIT_16x2_.*}
exec klayout -zz -rd design_name=$design -rd in_def=[file normalize $final/$design.def] \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd layer_map= \
  -rd tech_file=[file normalize $final/klayout.lyt] -rd out_file=[file normalize $final/$design.gds] \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
