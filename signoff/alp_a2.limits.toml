# Alignment processor (alp), revision A2 at 150 MHz: the specification's limits for sign-off.
# Kit IHP SG13G2; corners are the kit's: slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C.
kind = "block"
kit = "ihp-sg13g2"
cells = 224000                     # ceiling: twice the planned 112,000 cells as placed

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "TopMetal1"            # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

# Clocks: periods by mode, then uncertainty for every clock.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.666                  # 150 MHz

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 13.332                 # core_clk / 2, synchronous

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 40.0                   # 25 MHz, asynchronous to core_clk and axi_clk

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0                   # scan shift at 20 MHz

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.24]      # hold, setup

# Ports: budgets by interface and mode, then drivers and loads.
[[timing.port]]
name = ["core_clk", "adc_clk"]
driver = "sg13g2_buf_8"            # the chip's clock root buffer

[[timing.port]]
name = ["axi_clk_en"]
modes = ["func"]
input_ns = [0.0, 3.5]              # phase of axi_clk, from the chip's divider beside the root buffer

[[timing.port]]
name = ["adc_valid", "adc_sos", "adc_data*", "adc_pos*"]
modes = ["func"]
input_ns = [0.0, 16.0]             # sample stream, neighbour adjacent

[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["res_valid", "res_data*"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 7.8]              # host interface across the die
output_ns = [0.0, 7.8]
load_ff = 50

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
optional = true
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput in cycles, as for A0, at 6 lanes: last beat at the port to its
# result on res_data, 16 cycles of intake + the requirements' bank read of
# 512 x 16 / lanes (1,365.3, so 1,366 at 6 lanes) + 140 from the last read to
# the result.
[[goal]]
figure = "bench_scan_cycles"
max = 1522

# Outline of A0 and A1, which A2 keeps: 2,434.56 x 1,954.26 um (1.25:1), 63%
# starting utilisation with macros.
[[goal]]
figure = "die_area_um2"
max = 4757800
