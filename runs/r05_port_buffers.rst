r05: port buffers and the reset release
=======================================

The first whole sign-off run on a routed layout failed ``electrical`` on 173
ports that met logic with no buffer, and every netlist check on a clock
buffer that shared its name with its net::

   ERROR: Cannot add cell `\clk_branch_1_0' because a signal with the same
   name was already created

The clock stage now names each buffer's output net apart from the buffer, and
placement puts a buffer on every data port. With the buffers in, setup at the
slow corner after routing fell from +0.187 to -0.208 ns on the recovery check
of the core reset release::

   u_clk_rst.u_core_rst.sync_stage2/Q -> (test bypass mux, 28 buffers)
       -> u_banks.mux_load[0] (recovery)   slack -0.208

The one synchronised reset clears about 11,000 flops across the die, and
repair has strung its buffers in series along the net instead of building a
tree. The path was already the worst before the port buffers. A placement
with different settings of the repair gave -0.017 ns on the same path, which
shows the chain rather than the logic sets the figure. A reset tree built by
place, like the clock taps, is the fix that follows. Until then the miss
stands in signoff/pending.
