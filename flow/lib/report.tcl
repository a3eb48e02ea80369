# Stage reports in the report mode

source [file join [file dirname [info script]] common.tcl]
set stage $::env(REPORT_STAGE)
set out [stage_dir $stage]

# Read the stage
read_kit
read_db $build_dir/$stage/$design.odb
read_constraints $report_mode
estimate_parasitics -placement

# Report utilisation, cells and timing
report_design_area > $out/area.rpt
report_cell_usage > $out/cells.rpt
set report $out/timing.rpt
set handle [open $report w]
puts $handle "mode $report_mode, slow corner, parasitics estimated from placement"
close $handle
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

# List the 20 worst setup paths over all groups, then print each in full
set worst [lrange [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] 0 19]
set handle [open $report a]
puts $handle "\n20 worst setup paths"
foreach path $worst {
  puts $handle [format "%8.3f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $handle ""
close $handle
sta::redirect_file_append_begin $report
sta::report_path_ends $worst
sta::redirect_file_end
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
say "report: [string trim [exec cat $out/area.rpt]]"
say "report: worst setup slack [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns ($report_mode)"
