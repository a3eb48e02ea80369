# B1 unwrap rounding

# Find the registered rounding bits
set round_up [register_net u_backend.u_unwrap.round_up_held]
set tie [register_net u_backend.u_unwrap.tie_held]
set adder_loads {}
foreach load $b1_anchor(round_up_loads) {
  lassign $load inst_name pin
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] ne $round_up} {
    error "b1: $inst_name/$pin is not a load of [$round_up getName]"
  }
  lappend adder_loads [$inst findITerm $pin]
}

# Round half to even in the order adder
# The multiplexer passes round_up_held where tie_held is 0 and its tied-low
# input where it is 1. The residual check keeps round_up_held, which is equal
# for a tie.
set load_points {}
foreach iterm $adder_loads {
  lappend load_points [inst_centre [$iterm getInst]]
}
set round_even [b1_gate rounding round_even andnot [list $round_up $tie] $load_points]

# Move the adder's loads
foreach iterm $adder_loads {
  b1_move rounding $iterm $round_even
}
check_fanout $round_even
check_fanout $tie
