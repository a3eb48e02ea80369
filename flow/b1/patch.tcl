# B1 patch procedures

# Spare masters that can serve each function, with the pins that take the
# inputs in order. Pins left out stay on the cluster's low tie, which turns
# a21oi and o21ai into a NAND, nor2 into an inverter and the multiplexer
# into an AND with one input inverted.
set b1_functions {
  mux2   {{sg13g2_mux2_1 X {A0 A1 S} 0}}
  andnot {{sg13g2_mux2_1 X {A0 S} 0}}
  nand2  {{sg13g2_nand2_1 Y {A B} 0} {sg13g2_a21oi_1 Y {A1 A2} 40} {sg13g2_o21ai_1 Y {A1 B1} 40}}
  o21ai  {{sg13g2_o21ai_1 Y {A1 A2 B1} 0}}
  inv    {{sg13g2_inv_1 Y {A} 0} {sg13g2_nor2_1 Y {A} 40}}
  nor2   {{sg13g2_nor2_1 Y {A B} 0}}
}
set b1_used {}
set b1_touched {}
set b1_records {}

proc b1_note {change text} {
  lappend ::b1_records [list $change $text]
  say "$change: $text"
}

proc b1_touch {net} {
  if {[lsearch -exact $::b1_touched $net] < 0} {
    lappend ::b1_touched $net
  }
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Names from the netlist lose the escapes that the database keeps on brackets
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$net eq "NULL"} {
    error "b1: no net $name in the database"
  }
  return $net
}

# Q net of a register, by its name in the RTL
proc register_pin {register pin} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $register\$ $name] == 0 || $name eq $register} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "b1: expected one register $register, found [llength $found]"
  }
  set iterm [[lindex $found 0] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "b1: register $register has no pin $pin"
  }
  return $iterm
}

proc register_net {register} {
  set net [[register_pin $register Q] getNet]
  if {$net eq "NULL"} {
    error "b1: register $register drives no net"
  }
  return $net
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc net_point {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    return [inst_centre [$driver getInst]]
  }
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [inst_centre [$iterm getInst]]
  }
  return [centroid $points]
}

# A spare is free while every input sits on its cluster's low tie, its
# output drives nothing and no clock wire runs over it
proc spare_is_free {inst} {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] - cluster]} {
    return 0
  }
  if {[lsearch -exact $::b1_used [$inst getName]] >= 0} {
    return 0
  }
  if {[lsearch -exact $::b1_shadowed [$inst getName]] >= 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${cluster}_low")} {
      return 0
    }
  }
  return 1
}

# Take the nearest free spare for a function and wire it up
# Each choice carries its distance in um plus a penalty for a stand-in master.
proc b1_gate {change label function inputs {near {}}} {
  set block [ord::get_db_block]
  set points {}
  foreach net $inputs {
    lappend points [net_point $net]
  }
  foreach point $near {
    lappend points $point
  }
  lassign [centroid $points] target_x target_y

  set best {}
  set best_cost 0
  foreach option [dict get $::b1_functions $function] {
    lassign $option master output pins penalty
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master || ![spare_is_free $inst]} {
        continue
      }
      lassign [inst_centre $inst] x y
      set cost [expr {hypot($x - $target_x, $y - $target_y) + $penalty}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $inst $output $pins]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "b1: no free spare for $function ($label)"
  }
  lassign $best inst output pins
  lappend ::b1_used [$inst getName]

  foreach pin $pins net $inputs {
    b1_connect [$inst findITerm $pin] $net
  }
  set net [odb::dbNet_create $block b1_${change}_$label]
  b1_connect [$inst findITerm $output] $net
  lassign [inst_centre $inst] x y
  b1_note $change [format "%s %s at (%.1f, %.1f) as %s, %.1f um from its pins: %s" \
    [$inst getName] [[$inst getMaster] getName] $x $y $function [expr {hypot($x - $target_x, $y - $target_y)}] [$net getName]]
  return $net
}

# Reconnect a pin
# Spares and their tie nets are dont_touch, which odb enforces on every
# disconnect, so the marks are lifted for the edit and put back after it.
proc b1_connect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {$old ne "NULL"} {
    b1_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  b1_touch $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

# Move an input pin onto another net
proc b1_move {change iterm net} {
  set old [$iterm getNet]
  b1_connect $iterm $net
  b1_note $change "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$old getName] to [$net getName]"
}

# Pick the nearest net of a found signal that has room for one more load
proc b1_anchor {name point} {
  set best NULL
  set best_distance 0
  foreach net_name $::b1_anchor($name) {
    set net [find_net $net_name]
    if {[llength [net_loads $net]] >= $::fanout_limit} {
      continue
    }
    lassign [net_point $net] x y
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# A signal in the wanted polarity, inverted by a spare where only the
# other one exists
proc b1_signal {change name point} {
  set net [b1_anchor $name $point]
  if {$net ne "NULL"} {
    return $net
  }
  set other [expr {[string match *_n $name] ? [string range $name 0 end-2] : "${name}_n"}]
  set net [b1_anchor $other $point]
  if {$net eq "NULL"} {
    error "b1: no net carries $name or its complement with room for a load"
  }
  return [b1_gate $change ${name}_inverted inv [list $net] [list $point]]
}

proc check_fanout {net} {
  if {[llength [net_loads $net]] > $::fanout_limit} {
    error "b1: [$net getName] has [llength [net_loads $net]] loads, over $::fanout_limit"
  }
}
