# B1 timing at one corner

source [file join [file dirname [info script]] .. lib common.tcl]
source $design_dir/clock.tcl
set corner $::env(TIMING_CORNER)
set stage $::env(TIMING_STAGE)
set mode func
set out [stage_dir $stage]
set_thread_count 4

# Read the kit at one corner, then the stage and its extracted wires
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build_dir/$stage/$design.odb
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
read_spef $build_dir/$stage/$design.spef

# Report the worst slacks and paths
set report $out/timing_$corner.rpt
set handle [open $report w]
puts $handle "stage $stage, corner $corner, mode $mode"
puts $handle [format "setup_slack %.3f" [sta::worst_slack -max]]
puts $handle [format "hold_slack %.3f" [sta::worst_slack -min]]
close $handle
say "timing: $stage at $corner: [string map {\n {, }} [string trim [exec cat $report]]]"
report_checks -path_delay max -group_path_count 3 >> $report
report_checks -path_delay min -group_path_count 3 >> $report

# Paths through the B1 nets, where the stage has them
foreach net [get_nets -quiet b1_*] {
  set name [get_full_name $net]
  report_checks -through $net -path_delay max -format end >> $report
  report_checks -through $net -path_delay min -format end >> $report
}
