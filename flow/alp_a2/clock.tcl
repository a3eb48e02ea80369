# alp A2 clock structure

# A2 keeps A1's tree, gate copies and SRAM read clusters
source flow/alp_a1/clock.tcl

# SRAM read window of the clock report
# A two-cycle read lets a read register be clocked up to 5.6 ns before its
# SRAM and up to 2.0 ns after it. The trims still aim at A1's 0 to 0.1 ns.
set sram_read_window {-5.6 2.0}
