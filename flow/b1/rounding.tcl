# B1 unwrap rounding

# Find the round-up register and the tie net that A0 registers beside it
set round_d [register_pin u_backend.u_unwrap.round_up_held D]
set round_up [$round_d getNet]
set tie [[register_pin u_backend.u_unwrap.tie_held D] getNet]
foreach {net name} [list $round_up u_backend.u_unwrap.round_up $tie u_backend.u_unwrap.tie_now] {
  if {$net eq "NULL" || [string map {\\ {}} [$net getName]] ne $name} {
    error "b1: expected $name at the unwrap registers' D pins"
  }
}

# Round half to even at the register input
# The multiplexer passes round_up where tie_now is 0 and its tied-low input
# where it is 1. Both nets keep the constraints' 1.0 ns reserve.
set round_point [inst_centre [$round_d getInst]]
set round_even [b1_gate rounding round_even andnot [list $round_up $tie] [list $round_point]]
b1_move rounding $round_d $round_even

check_fanout $round_up
check_fanout $tie
