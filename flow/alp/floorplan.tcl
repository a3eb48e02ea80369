# alp macro and pin placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_centre [expr {($core_left + $core_right) / 2.0}]
set site_width 0.48

proc place_sram {path x y orient} {
  set inst [find_sram $path]
  set x [expr {$::core_left + floor(($x - $::core_left) / $::site_width) * $::site_width}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  say [format "floorplan: %-26s %-3s at (%.2f, %.2f) to (%.2f, %.2f)" $path $orient \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  return $inst
}

proc sram_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [um [$cell getWidth]] [um [$cell getHeight]]]
}

lassign [sram_size RM_IHPSG13_1P_512x64_c2_bm_bist] wide_width sample_height
lassign [sram_size RM_IHPSG13_1P_512x32_c2_bm_bist] narrow_width
lassign [sram_size RM_IHPSG13_1P_256x64_c2_bm_bist] - short_height
set pair_gap [expr {2 * $macro_halo}]

# Place the sample SRAM columns
# Each pair has its pins (bottom edge, Metal2) facing a shared channel: the
# upper SRAM is R0 and the lower one MX. The west column is flush with the
# west edge, the east column with the east edge, both from the north edge.
set east_x [expr {$core_right - $wide_width}]
foreach {column x} [list west $core_left east $east_x] {
  if {$column eq "west"} {
    set names {u_banks/u_s0 u_banks/u_s4 u_banks/u_s2 u_banks/u_s6}
  } else {
    set names {u_banks/u_s1 u_banks/u_s5 u_banks/u_s3 u_banks/u_s7}
  }
  set y $core_top
  foreach {upper lower} $names {
    set y [expr {$y - $sample_height}]
    place_sram $upper/u_macro $x $y R0
    set y [expr {$y - $channel_height - $sample_height}]
    place_sram $lower/u_macro $x $y MX
    set y [expr {$y - $pair_gap}]
  }
}
set column_bottom [expr {$y + $pair_gap}]

# Place the position SRAMs on the centre line below the intake
set position_x [expr {$core_centre - $narrow_width / 2.0}]
set p0_y [expr {$core_top - $intake_depth - $sample_height}]
set p1_y [expr {$p0_y - $channel_height - $sample_height}]
place_sram u_banks/u_p0/u_macro $position_x $p0_y R0
place_sram u_banks/u_p1/u_macro $position_x $p1_y MX

# Place the result queue below the east column
set queue_y [expr {$column_bottom - $pair_gap - $short_height}]
place_sram u_queue/u_q/u_macro [expr {$core_right - $narrow_width}] $queue_y R0

# Place the recipe table on the south edge with its pins up
place_sram u_recipe/u_r/u_macro [expr {$core_centre - $wide_width / 2.0}] $core_bottom MX

# Keep cells out of the halos
foreach inst [sram_insts] {
  $inst setHalo [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
}

# Keep the channel mouths free for routing
# Soft blockages stop global placement from packing the channel ends, where
# every wire into the channel passes, but leave room for repair buffers.
proc mouth_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
  say [format "floorplan: soft blockage (%.2f, %.2f) to (%.2f, %.2f)" $x1 $y1 $x2 $y2]
}

foreach {column lower} {west u_banks/u_s4 west u_banks/u_s6 east u_banks/u_s5 east u_banks/u_s7} {
  set box [[find_sram $lower/u_macro] getBBox]
  set y1 [expr {[um [$box yMax]] + $macro_halo}]
  set y2 [expr {$y1 + $channel_height - 2 * $macro_halo}]
  if {$column eq "west"} {
    set edge [um [$box xMax]]
    mouth_blockage [expr {$edge - $mouth_depth}] $y1 [expr {$edge + $macro_halo}] $y2
  } else {
    set edge [um [$box xMin]]
    mouth_blockage [expr {$edge - $macro_halo}] $y1 [expr {$edge + $mouth_depth}] $y2
  }
}
set box [[find_sram u_banks/u_p1/u_macro] getBBox]
set y1 [expr {[um [$box yMax]] + $macro_halo}]
set y2 [expr {$y1 + $channel_height - 2 * $macro_halo}]
mouth_blockage [expr {[um [$box xMin]] - $macro_halo}] $y1 [expr {[um [$box xMin]] + $mouth_depth}] $y2
mouth_blockage [expr {[um [$box xMax]] - $mouth_depth}] $y1 [expr {[um [$box xMax]] + $macro_halo}] $y2

# Place the pins by edge
# Regions count from the die's lower-left corner. The result pins sit just
# below the queue SRAM, the host interface below them.
set die [$block getDieArea]
set die_centre [expr {[um [$die xMax]] / 2.0}]
set queue_low [expr {$queue_y - $core_bottom}]
set north_pins [get_ports {adc_clk rst_adc_n adc_valid adc_sos adc_data* adc_pos*}]
set result_pins [get_ports {res_valid res_ready res_data*}]
set host_pins [get_ports {rst_axi_n axi_aw* axi_w* axi_b* axi_ar* axi_r* irq}]
set clock_pins [get_ports {core_clk rst_core_n axi_clk_en}]
set test_pins [get_ports {scan_en test_mode scan_in* scan_out*}]

set_io_pin_constraint -pin_names $north_pins -region [format "top:%.0f-%.0f" [expr {$die_centre - 250}] [expr {$die_centre + 250}]]
set_io_pin_constraint -pin_names $result_pins -region [format "right:%.0f-%.0f" [expr {$queue_low - 220}] [expr {$queue_low - 40}]]
set_io_pin_constraint -pin_names $host_pins -region [format "right:150-%.0f" [expr {$queue_low - 280}]]
set_io_pin_constraint -pin_names $clock_pins -region bottom:40-160
set_io_pin_constraint -pin_names $test_pins -region left:100-520
place_pins -hor_layers $hor_pin_layer -ver_layers $ver_pin_layer -corner_avoidance 20
