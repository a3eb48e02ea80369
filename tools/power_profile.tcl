# Workload power estimate of a layout stage

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set odb $::env(POWER_ODB)
set vcd $::env(POWER_VCD)
set out $::env(POWER_OUT)
file mkdir $out

# Read the typical corner, as sign-off's power check does
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
                RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  set lib $platform/lib/${master}_typ_1p20V_25C.lib
  if {![file exists $lib]} {
    set lib $sram_lib_dir/${master}_typ_1p20V_25C.lib
  }
  read_liberty $lib
}
read_db $odb
set ::env(MODE) func
read_sdc constraints/alp.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Take extracted parasitics where the stage has them, else the placement estimate
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# Play the workload's port activity through the netlist
report_power_profile -input_vcd $vcd -scope alp_workload_dump/bench/dut > $out/profile.log
report_power > $out/power.rpt

# Write the power of every cell
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set values [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$values] \t]
}
close $table
puts "power: wrote $out/instances.tsv"
