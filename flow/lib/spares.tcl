# Spare cell clusters

set spare_gates {
  sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_xor2_1
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_1
}
set spare_flop sg13g2_sdfrbp_1
set spare_flops_per_cluster 2

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Areas closed to clusters: every SRAM with its halo, plus room for the cluster
proc closed_boxes {margin_x margin_y} {
  set boxes {}
  foreach inst [sram_insts] {
    set box [$inst getBBox]
    lappend boxes [list \
      [expr {[um [$box xMin]] - $::macro_halo - $margin_x}] \
      [expr {[um [$box yMin]] - $::macro_halo - $margin_y}] \
      [expr {[um [$box xMax]] + $::macro_halo + $margin_x}] \
      [expr {[um [$box yMax]] + $::macro_halo + $margin_y}]]
  }
  return $boxes
}

proc point_is_open {x y boxes core} {
  lassign $core left bottom right top
  if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
    return 0
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 0
    }
  }
  return 1
}

proc clamp_point {x y area} {
  lassign $area left bottom right top
  return [list [expr {min(max($x, $left), $right)}] [expr {min(max($y, $bottom), $top)}]]
}

# Move a point out of a closed box to the nearest open place on its edge
proc open_point {x y boxes core} {
  if {[point_is_open $x $y $boxes $core]} {
    return [list $x $y]
  }
  set best {}
  set best_distance 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {!($x > $x1 && $x < $x2 && $y > $y1 && $y < $y2)} {
      continue
    }
    foreach candidate [list [list $x1 $y] [list $x2 $y] [list $x $y1] [list $x $y2]] {
      lassign $candidate cx cy
      if {![point_is_open $cx $cy $boxes $core]} {
        continue
      }
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  return $best
}

# Find the nearest row, from the given one outwards, that holds the whole
# span and no other cluster
proc free_row {row left width} {
  global spare_spans row_spans
  if {![info exists row_spans]} {
    set block [ord::get_db_block]
    set core_bottom [[$block getCoreArea] yMin]
    foreach db_row [$block getRows] {
      set box [$db_row getBBox]
      set index [expr {round(double([$box yMin] - $core_bottom) / [$box dy])}]
      lappend row_spans($index) [list [um [$box xMin]] [um [$box xMax]]]
    }
  }
  set right [expr {$left + $width}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5} {
    set candidate [expr {$row + $step}]
    if {![info exists row_spans($candidate)]} {
      continue
    }
    set inside 0
    foreach span $row_spans($candidate) {
      if {[lindex $span 0] <= $left && $right <= [lindex $span 1]} {
        set inside 1
      }
    }
    set clear 1
    if {[info exists spare_spans($candidate)]} {
      foreach span $spare_spans($candidate) {
        if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
          set clear 0
        }
      }
    }
    if {$inside && $clear} {
      lappend spare_spans($candidate) [list $left $right]
      return $candidate
    }
  }
  error [format "spares: no free row near (%.2f, row %d)" $left $row]
}

proc make_spare_cluster {index x y low_net high_net clock_net enable_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [format spare_%03d $index]

  set low [odb::dbInst_create $block [$db findMaster [lindex $::tie_low 0]] ${prefix}_tielo]
  [$low findITerm [lindex $::tie_low 1]] connect $low_net
  set high [odb::dbInst_create $block [$db findMaster [lindex $::tie_high 0]] ${prefix}_tiehi]
  [$high findITerm [lindex $::tie_high 1]] connect $high_net
  set placed [list $low $high]

  foreach master_name $::spare_gates {
    set gate [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_[string range $master_name 7 end]]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low_net
      }
    }
    $gate setDoNotTouch 1
    lappend placed $gate
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  for {set n 0} {$n < $::spare_flops_per_cluster} {incr n} {
    set flop [odb::dbInst_create $block [$db findMaster $::spare_flop] ${prefix}_flop$n]
    [$flop findITerm D] connect $low_net
    [$flop findITerm RESET_B] connect $high_net
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SCE] connect $enable_net
    [$flop findITerm SCD] connect [output_net $flop Q]
    lappend placed $flop
  }

  # Centre the cells on the point, in one row, on legal sites, with the
  # flops at the two ends so that the row is balanced
  set flops [lrange $placed end-[expr {$::spare_flops_per_cluster - 1}] end]
  set placed [concat [lrange $flops 0 0] [lrange $placed 0 end-$::spare_flops_per_cluster] [lrange $flops 1 end]]
  set core [[ord::get_db_block] getCoreArea]
  set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $::site]
  set site_width [um [$site_master getWidth]]
  set row_height [um [$site_master getHeight]]
  set offsets {}
  set cursor 0.0
  set centre_sum 0.0
  foreach inst $placed {
    set width [um [[$inst getMaster] getWidth]]
    lappend offsets $cursor
    set centre_sum [expr {$centre_sum + $cursor + $width / 2.0}]
    set cursor [expr {$cursor + $width}]
  }
  set left [expr {$x - $centre_sum / [llength $placed]}]
  set left [expr {[um [$core xMin]] + round(($left - [um [$core xMin]]) / $site_width) * $site_width}]
  set row [expr {round(($y - $row_height / 2.0 - [um [$core yMin]]) / $row_height)}]
  set row [free_row $row $left $cursor]
  set bottom [expr {[um [$core yMin]] + $row * $row_height}]
  foreach inst $placed offset $offsets {
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [dbu [expr {$left + $offset}]] [dbu $bottom]
    $inst setPlacementStatus FIRM
  }
  return $placed
}

# Lay clusters on a grid, then add one wherever a logic cell is out of reach
proc insert_spares {pitch reach clock_port enable_port} {
  set block [ord::get_db_block]
  set core_box [$block getCoreArea]
  set core [list [um [$core_box xMin]] [um [$core_box yMin]] [um [$core_box xMax]] [um [$core_box yMax]]]
  lassign $core left bottom right top
  set inner [list [expr {$left + 36.0}] [expr {$bottom + 6.0}] [expr {$right - 36.0}] [expr {$top - 6.0}]]
  set boxes [closed_boxes 36.0 6.0]

  # Count clusters already placed as covering points
  set existing [spare_centres]
  set points $existing
  for {set y [expr {$bottom + $pitch / 2.0}]} {$pitch > 0 && $y < $top} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$left + $pitch / 2.0}]} {$x < $right} {set x [expr {$x + $pitch}]} {
      set point [open_point {*}[clamp_point $x $y $inner] $boxes $inner]
      if {$point eq ""} {
        continue
      }
      set crowded 0
      foreach other $points {
        if {hypot([lindex $other 0] - [lindex $point 0], [lindex $other 1] - [lindex $point 1]) < $pitch / 3.0} {
          set crowded 1
          break
        }
      }
      if {!$crowded} {
        lappend points $point
      }
    }
  }

  # Add clusters for cells that no grid point reaches
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_spare $inst]} {
      continue
    }
    set box [$inst getBBox]
    lappend cells [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set rounds 0
  while {1} {
    set far [far_cells $cells $points $reach]
    if {[llength $far] == 0} {
      break
    }
    if {$rounds >= 200} {
      error "spares: [llength $far] cells still out of reach after $rounds added clusters"
    }
    set cell [lindex $far 0]
    set point [open_point {*}[clamp_point {*}$cell $inner] $boxes $inner]
    if {$point eq "" || hypot([lindex $point 0] - [lindex $cell 0], [lindex $point 1] - [lindex $cell 1]) > $reach} {
      error "spares: no open place within reach of the cell at $cell"
    }
    lappend points $point
    incr rounds
  }

  set low_net NULL
  set clock_net [port_net $clock_port]
  set enable_net [port_net $enable_port]
  set index [llength $existing]
  set area 0.0
  foreach point [lrange $points [llength $existing] end] {
    set prefix [format spare_%03d $index]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    foreach inst [make_spare_cluster $index {*}$point $low_net $high_net $clock_net $enable_net] {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
    incr index
  }
  say [format "spares: %d clusters (%d added for reach), %.0f um2 added" $index $rounds $area]
  return [list $index $area]
}

proc spare_centres {} {
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_[0-9]+)_} [$inst getName] - cluster]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend sums $cluster [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set centres {}
  foreach cluster [lsort [dict keys $sums]] {
    set sx 0.0
    set sy 0.0
    set members [dict get $sums $cluster]
    foreach member $members {
      set sx [expr {$sx + [lindex $member 0]}]
      set sy [expr {$sy + [lindex $member 1]}]
    }
    lappend centres [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
  }
  return $centres
}

# Cells farther than reach from every point, using buckets of the reach's size
proc far_cells {cells points reach} {
  array set bucket {}
  foreach point $points {
    lassign $point x y
    lappend bucket([expr {int(floor($x / $reach))}],[expr {int(floor($y / $reach))}]) $point
  }
  set far {}
  foreach cell $cells {
    lassign $cell x y
    set bx [expr {int(floor($x / $reach))}]
    set by [expr {int(floor($y / $reach))}]
    set near 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$bx + $dx}],[expr {$by + $dy}]
        if {![info exists bucket($key)]} {
          continue
        }
        foreach point $bucket($key) {
          if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
            set near 1
            break
          }
        }
        if {$near} break
      }
      if {$near} break
    }
    if {!$near} {
      lappend far $cell
    }
  }
  return $far
}

proc release_spares {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
      $inst setPlacementStatus PLACED
    }
  }
}
