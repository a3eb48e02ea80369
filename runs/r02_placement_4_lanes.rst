r02: first placement, 4 lanes
=============================

The first placement of the real netlist (4 lanes, 103,109 cells before clock
gating was fixed) on a core of 2,397.60 x 1,920.24 um ended with a worst slack
of -0.532 ns and no global-route overflow. Nine of the ten failing paths
started at one register::

   -0.532  u_banks.access_bank/Q -> u_banks.pin_data[385]/D
   -0.531  u_banks.access_bank/Q -> u_banks.pin_data[387]/D
   -0.525  u_banks.access_bank/Q -> u_banks.pin_data[391]/D
    0.073  u_banks.u_s1.u_macro/A_DOUT[56] -> u_banks.pin_data[120]/D

``access_bank`` selected the load enable of all 576 registers beside the ten
bank SRAMs, which stand in both columns and the centre, so its net spanned the
die. Each SRAM slice now has its own load and select registers (commit
b405df2). The SRAM read paths themselves kept +0.07 ns, in line with the
0.45 ns margin that the specification derives.

The congestion table showed a usage of 15.7% and a tightest gcell at 106% of
what detailed routing can fill, with none of the die above 100%. The picture
of the congestion map could not be drawn, because the GUI's image export fails
on this machine (GUI-0078), so the table stands in for it.
