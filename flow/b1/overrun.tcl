# B1 scan-overrun flag

set block [ord::get_db_block]
set read_data [register_pin {u_regs.acc_rdata[8]} D]
set read_point [inst_centre [$read_data getInst]]

# Find an access of the register block, or form it from the request, its
# direction and the AXI clock enable where synthesis folded the enable into
# later gates
proc access_signal {kind point} {
  if {[b1_anchor $kind $point] ne "NULL" || [b1_anchor ${kind}_n $point] ne "NULL"} {
    return [b1_signal overrun $kind $point]
  }
  if {![info exists ::access_n]} {
    set request [b1_signal overrun request $point]
    set enable [b1_signal overrun clock_enable $point]
    set ::access_n [b1_gate overrun access_n nand2 [list $request $enable] [list $point]]
  }
  set direction [b1_signal overrun [expr {$kind eq "write_access" ? "write_n" : "write"}] $point]
  return [b1_gate overrun $kind nor2 [list $::access_n $direction] [list $point]]
}

# Trace a flop's clock back through buffers to its port
proc clock_root {flop} {
  set clock_net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$clock_net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $clock_net]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set clock_net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Take the nearest free spare flop to the read data register
# The flag must keep its clock in every cycle, so a spare behind a clock gate
# is passed over for the next one on a free-running core_clk leaf.
set candidates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $spare_flop || ![regexp {^(spare_[0-9]+)_} [$inst getName] - cluster]} {
    continue
  }
  if {[lsearch -exact $b1_used [$inst getName]] >= 0
      || [[[$inst findITerm D] getNet] getName] ne "${cluster}_low"
      || [[[$inst findITerm RESET_B] getNet] getName] ne "${cluster}_high"} {
    continue
  }
  lassign [inst_centre $inst] x y
  lappend candidates [list [expr {hypot($x - [lindex $read_point 0], $y - [lindex $read_point 1])}] $inst]
}
set flag NULL
set flag_distance 0
set gated 0
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate distance inst
  if {[clock_root $inst] eq "core_clk"} {
    set flag $inst
    set flag_distance $distance
    break
  }
  incr gated
}
if {$flag eq "NULL"} {
  error "b1: no free spare flop clocked from core_clk through buffers"
}
lappend b1_used [$flag getName]
set flag_point [inst_centre $flag]
if {$gated > 0} {
  say "overrun: passed over $gated nearer spare flops not clocked from core_clk through buffers"
}

set chain_net [[$flag findITerm SCD] getNet]
b1_note overrun [format "flag %s at (%.1f, %.1f), %.1f um from the read data register, clock [[[$flag findITerm CLK] getNet] getName], scan input [$chain_net getName]" \
  [$flag getName] {*}$flag_point $flag_distance]

# Find the register block's reset
# Only registers with a clear (_PP0 in the name) carry the reset; the others
# have their clear tied high.
set reset NULL
set reset_distance 0
foreach inst [$block getInsts] {
  if {![string match {u_regs.*$_DFF*_PP0*} [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  set net [[$inst findITerm RESET_B] getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
      || [llength [net_loads $net]] >= $fanout_limit} {
    continue
  }
  lassign [net_point $net] x y
  set distance [expr {hypot($x - [lindex $flag_point 0], $y - [lindex $flag_point 1])}]
  if {$reset eq "NULL" || $distance < $reset_distance} {
    set reset $net
    set reset_distance $distance
  }
}
if {$reset eq "NULL"} {
  error "b1: no reset net of u_regs with room for a load"
}

# Form the overrun event from the drop and the next bank's state
set flag_q [[$flag findITerm Q] getNet]
set scan_drop [b1_signal overrun scan_drop $flag_point]
set state_bit [b1_signal overrun state_bit [net_point $scan_drop]]
set overrun_n [b1_gate overrun overrun_n nand2 [list $scan_drop $state_bit] [list $flag_point]]

# Clear on a write of 1 to STATUS bit 8
set strobe [b1_signal overrun write_strobe $flag_point]
set write_bit [b1_signal overrun write_bit $flag_point]
set write_access [access_signal write_access $flag_point]
set status_select [b1_signal overrun status_select $flag_point]
set strobe_n [b1_gate overrun strobe_n nand2 [list $strobe $write_bit] [list $flag_point]]
set status_write_n [b1_gate overrun status_write_n nand2 [list $write_access $status_select] [list $flag_point]]

# Hold the flag unless cleared, and let the event win
set keep_n [b1_gate overrun keep_n o21ai [list $strobe_n $status_write_n $flag_q] [list $flag_point]]
set flag_d [b1_gate overrun flag_d nand2 [list $overrun_n $keep_n] [list $flag_point]]

# Wire the flop
foreach {pin net} [list D $flag_d RESET_B $reset] {
  b1_move overrun [$flag findITerm $pin] $net
}

# Return the flag on a STATUS read
# Where the select is 1 the A0 read data of bit 8 is 0, so the multiplexer
# stands in for an OR. Its select is low on a STATUS read.
set read_access [access_signal read_access $read_point]
set status_read_n [b1_gate overrun status_read_n nand2 [list $read_access $status_select] [list $read_point]]
set read_before [$read_data getNet]
set read_after [b1_gate overrun read_data mux2 [list $flag_q $read_before $status_read_n] [list $read_point]]
b1_move overrun $read_data $read_after

foreach net [list $flag_q $reset $scan_drop $state_bit $strobe $write_bit $write_access $status_select $read_access $read_before] {
  check_fanout $net
}
