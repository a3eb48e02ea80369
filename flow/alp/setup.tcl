# alp layout settings

# Design and kit
set design alp
set build_dir build/alp
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set thread_count 8

# Read the platform's views where it has them, as sign-off does, else the kit's.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
# The SRAMs' fast corner is at -55 C, the cells' at -40 C.
set sram_lefs {}
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  set lef $platform_dir/lef/$master.lef
  set lib_dir $platform_dir/lib
  if {![file exists $lef]} {
    set lef $kit_dir/sg13g2_sram/lef/$master.lef
    set lib_dir $kit_dir/sg13g2_sram/lib
  }
  lappend sram_lefs $lef
  lappend slow_libs $lib_dir/${master}_slow_1p08V_125C.lib
  lappend typ_libs $lib_dir/${master}_typ_1p20V_25C.lib
  lappend fast_libs $lib_dir/${master}_fast_1p32V_m55C.lib
}
set rc_script $platform_dir/setRC.tcl

# Netlist and constraints
set netlist $build_dir/synth/alp.v
# The flow times its own mode of the SDC (scan_en free), the reports func.
set sdc_files {constraints/alp.sdc}
set flow_mode flow
set report_mode func
if {[info exists ::env(PNR_NETLIST)]} { set netlist $::env(PNR_NETLIST) }
if {[info exists ::env(PNR_SDC)]} { set sdc_files $::env(PNR_SDC) }

# Cells kept out of repair
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdfbbp_1
  sg13g2_antennanp
}
set tie_low {sg13g2_tielo L_LO}
set tie_high {sg13g2_tiehi L_HI}

# Floorplan
# The core is sized for 63% use, macros included: (cells + macros) / 0.63
# at an aspect ratio near 1.25. It stays fixed once chosen, in whole sites and rows.
set site CoreSite
set core_sites 5030
set core_rows 511
set core_margin {10.08 11.34}
set macro_halo 40.0
set channel_height 130.0
set intake_depth 260.0
set mouth_depth 30.0
set hor_pin_layer Metal3
set ver_pin_layer Metal2

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 50.4
# The TopMetal1 straps are the block's supply pins and run over the SRAMs,
# whose obstructions end at Metal4. The chip is assumed to cross them with
# TopMetal2 straps 10 um wide, one of each net every 100 um (VDD at 25 um,
# VSS at 75 um from the die's south edge).
set top_strap_width 5.0
set top_strap_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# Routing
set signal_layers Metal2-TopMetal1
set top_routing_layer TopMetal1

# Placement
set utilisation_limit 0.72
set place_density 0.70
set place_seed 1
set scan_chain_count 16
set spare_pitch 130.0
set spare_reach 100.0
set spare_share 0.02

# Clusters are added for placed cells beyond spare_place_reach, inside the
# limit, so that cells which the clock tree and routing add later stay in reach.
set spare_place_reach 95.0
