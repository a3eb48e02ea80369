# Macros, crossings and supply sources, shared by every configuration of the block

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_adc_n", "rst_axi_n"]
modes = ["func"]
reason = "rst_core_n asserts at once and is released through a synchroniser in each domain; rst_axi_n and rst_adc_n pass two-flop synchronisers on both edges, and rst_axi_n also gates the two response valids at the port"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_adc_n", "rst_axi_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, and the tester holds every reset inactive while shifting"

[[crossing]]
scheme = "other"
from = ["u_intake.*"]
to = ["scan_out*"]
modes = ["func"]
reason = "the two adc_clk scan chains end on scan_out ports, which carry data only in shift mode, where each chain stays in its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_intake.u_fifo.wr_gray*", "u_intake.u_fifo.rd_gray*"]
reason = "Gray-coded pointers of the sample FIFO, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_intake.u_fifo.g_entry*"]
reason = "FIFO words are read on core_clk only behind the synchronised write pointer, after they have been stable for a read clock"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "registers are 32-bit words at aligned addresses, and the slave ignores the protection type"

[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "synthesis"
reason = "synthesis puts scan_en on the test enable of the clock gates that it infers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout"

[power]
# Written by scripts/power_sources.py from the layout's DEF; do not edit.
# The chip is assumed to cross the block's TopMetal1 pins with TopMetal2
# straps 10 um wide, one of each net every 100 um
# (VDD at 25 um, VSS at 75 um).
sources.VDD = [
  ["TopMetal1", 28.980, 25.000], ["TopMetal1", 28.980, 125.000], ["TopMetal1", 28.980, 225.000], ["TopMetal1", 28.980, 325.000],
  ["TopMetal1", 28.980, 425.000], ["TopMetal1", 28.980, 525.000], ["TopMetal1", 28.980, 625.000], ["TopMetal1", 28.980, 725.000],
  ["TopMetal1", 28.980, 825.000], ["TopMetal1", 28.980, 925.000], ["TopMetal1", 28.980, 1025.000], ["TopMetal1", 28.980, 1125.000],
  ["TopMetal1", 28.980, 1225.000], ["TopMetal1", 28.980, 1325.000], ["TopMetal1", 28.980, 1425.000], ["TopMetal1", 28.980, 1525.000],
  ["TopMetal1", 28.980, 1625.000], ["TopMetal1", 28.980, 1725.000], ["TopMetal1", 28.980, 1825.000], ["TopMetal1", 28.980, 1925.000],
  ["TopMetal1", 104.580, 25.000], ["TopMetal1", 104.580, 125.000], ["TopMetal1", 104.580, 225.000], ["TopMetal1", 104.580, 325.000],
  ["TopMetal1", 104.580, 425.000], ["TopMetal1", 104.580, 525.000], ["TopMetal1", 104.580, 625.000], ["TopMetal1", 104.580, 725.000],
  ["TopMetal1", 104.580, 825.000], ["TopMetal1", 104.580, 925.000], ["TopMetal1", 104.580, 1025.000], ["TopMetal1", 104.580, 1125.000],
  ["TopMetal1", 104.580, 1225.000], ["TopMetal1", 104.580, 1325.000], ["TopMetal1", 104.580, 1425.000], ["TopMetal1", 104.580, 1525.000],
  ["TopMetal1", 104.580, 1625.000], ["TopMetal1", 104.580, 1725.000], ["TopMetal1", 104.580, 1825.000], ["TopMetal1", 104.580, 1925.000],
  ["TopMetal1", 180.180, 25.000], ["TopMetal1", 180.180, 125.000], ["TopMetal1", 180.180, 225.000], ["TopMetal1", 180.180, 325.000],
  ["TopMetal1", 180.180, 425.000], ["TopMetal1", 180.180, 525.000], ["TopMetal1", 180.180, 625.000], ["TopMetal1", 180.180, 725.000],
  ["TopMetal1", 180.180, 825.000], ["TopMetal1", 180.180, 925.000], ["TopMetal1", 180.180, 1025.000], ["TopMetal1", 180.180, 1125.000],
  ["TopMetal1", 180.180, 1225.000], ["TopMetal1", 180.180, 1325.000], ["TopMetal1", 180.180, 1425.000], ["TopMetal1", 180.180, 1525.000],
  ["TopMetal1", 180.180, 1625.000], ["TopMetal1", 180.180, 1725.000], ["TopMetal1", 180.180, 1825.000], ["TopMetal1", 180.180, 1925.000],
  ["TopMetal1", 255.780, 25.000], ["TopMetal1", 255.780, 125.000], ["TopMetal1", 255.780, 225.000], ["TopMetal1", 255.780, 325.000],
  ["TopMetal1", 255.780, 425.000], ["TopMetal1", 255.780, 525.000], ["TopMetal1", 255.780, 625.000], ["TopMetal1", 255.780, 725.000],
  ["TopMetal1", 255.780, 825.000], ["TopMetal1", 255.780, 925.000], ["TopMetal1", 255.780, 1025.000], ["TopMetal1", 255.780, 1125.000],
  ["TopMetal1", 255.780, 1225.000], ["TopMetal1", 255.780, 1325.000], ["TopMetal1", 255.780, 1425.000], ["TopMetal1", 255.780, 1525.000],
  ["TopMetal1", 255.780, 1625.000], ["TopMetal1", 255.780, 1725.000], ["TopMetal1", 255.780, 1825.000], ["TopMetal1", 255.780, 1925.000],
  ["TopMetal1", 331.380, 25.000], ["TopMetal1", 331.380, 125.000], ["TopMetal1", 331.380, 225.000], ["TopMetal1", 331.380, 325.000],
  ["TopMetal1", 331.380, 425.000], ["TopMetal1", 331.380, 525.000], ["TopMetal1", 331.380, 625.000], ["TopMetal1", 331.380, 725.000],
  ["TopMetal1", 331.380, 825.000], ["TopMetal1", 331.380, 925.000], ["TopMetal1", 331.380, 1025.000], ["TopMetal1", 331.380, 1125.000],
  ["TopMetal1", 331.380, 1225.000], ["TopMetal1", 331.380, 1325.000], ["TopMetal1", 331.380, 1425.000], ["TopMetal1", 331.380, 1525.000],
  ["TopMetal1", 331.380, 1625.000], ["TopMetal1", 331.380, 1725.000], ["TopMetal1", 331.380, 1825.000], ["TopMetal1", 331.380, 1925.000],
  ["TopMetal1", 406.980, 25.000], ["TopMetal1", 406.980, 125.000], ["TopMetal1", 406.980, 225.000], ["TopMetal1", 406.980, 325.000],
  ["TopMetal1", 406.980, 425.000], ["TopMetal1", 406.980, 525.000], ["TopMetal1", 406.980, 625.000], ["TopMetal1", 406.980, 725.000],
  ["TopMetal1", 406.980, 825.000], ["TopMetal1", 406.980, 925.000], ["TopMetal1", 406.980, 1025.000], ["TopMetal1", 406.980, 1125.000],
  ["TopMetal1", 406.980, 1225.000], ["TopMetal1", 406.980, 1325.000], ["TopMetal1", 406.980, 1425.000], ["TopMetal1", 406.980, 1525.000],
  ["TopMetal1", 406.980, 1625.000], ["TopMetal1", 406.980, 1725.000], ["TopMetal1", 406.980, 1825.000], ["TopMetal1", 406.980, 1925.000],
  ["TopMetal1", 482.580, 25.000], ["TopMetal1", 482.580, 125.000], ["TopMetal1", 482.580, 225.000], ["TopMetal1", 482.580, 325.000],
  ["TopMetal1", 482.580, 425.000], ["TopMetal1", 482.580, 525.000], ["TopMetal1", 482.580, 625.000], ["TopMetal1", 482.580, 725.000],
  ["TopMetal1", 482.580, 825.000], ["TopMetal1", 482.580, 925.000], ["TopMetal1", 482.580, 1025.000], ["TopMetal1", 482.580, 1125.000],
  ["TopMetal1", 482.580, 1225.000], ["TopMetal1", 482.580, 1325.000], ["TopMetal1", 482.580, 1425.000], ["TopMetal1", 482.580, 1525.000],
  ["TopMetal1", 482.580, 1625.000], ["TopMetal1", 482.580, 1725.000], ["TopMetal1", 482.580, 1825.000], ["TopMetal1", 482.580, 1925.000],
  ["TopMetal1", 558.180, 25.000], ["TopMetal1", 558.180, 125.000], ["TopMetal1", 558.180, 225.000], ["TopMetal1", 558.180, 325.000],
  ["TopMetal1", 558.180, 425.000], ["TopMetal1", 558.180, 525.000], ["TopMetal1", 558.180, 625.000], ["TopMetal1", 558.180, 725.000],
  ["TopMetal1", 558.180, 825.000], ["TopMetal1", 558.180, 925.000], ["TopMetal1", 558.180, 1025.000], ["TopMetal1", 558.180, 1125.000],
  ["TopMetal1", 558.180, 1225.000], ["TopMetal1", 558.180, 1325.000], ["TopMetal1", 558.180, 1425.000], ["TopMetal1", 558.180, 1525.000],
  ["TopMetal1", 558.180, 1625.000], ["TopMetal1", 558.180, 1725.000], ["TopMetal1", 558.180, 1825.000], ["TopMetal1", 558.180, 1925.000],
  ["TopMetal1", 633.780, 25.000], ["TopMetal1", 633.780, 125.000], ["TopMetal1", 633.780, 225.000], ["TopMetal1", 633.780, 325.000],
  ["TopMetal1", 633.780, 425.000], ["TopMetal1", 633.780, 525.000], ["TopMetal1", 633.780, 625.000], ["TopMetal1", 633.780, 725.000],
  ["TopMetal1", 633.780, 825.000], ["TopMetal1", 633.780, 925.000], ["TopMetal1", 633.780, 1025.000], ["TopMetal1", 633.780, 1125.000],
  ["TopMetal1", 633.780, 1225.000], ["TopMetal1", 633.780, 1325.000], ["TopMetal1", 633.780, 1425.000], ["TopMetal1", 633.780, 1525.000],
  ["TopMetal1", 633.780, 1625.000], ["TopMetal1", 633.780, 1725.000], ["TopMetal1", 633.780, 1825.000], ["TopMetal1", 633.780, 1925.000],
  ["TopMetal1", 709.380, 25.000], ["TopMetal1", 709.380, 125.000], ["TopMetal1", 709.380, 225.000], ["TopMetal1", 709.380, 325.000],
  ["TopMetal1", 709.380, 425.000], ["TopMetal1", 709.380, 525.000], ["TopMetal1", 709.380, 625.000], ["TopMetal1", 709.380, 725.000],
  ["TopMetal1", 709.380, 825.000], ["TopMetal1", 709.380, 925.000], ["TopMetal1", 709.380, 1025.000], ["TopMetal1", 709.380, 1125.000],
  ["TopMetal1", 709.380, 1225.000], ["TopMetal1", 709.380, 1325.000], ["TopMetal1", 709.380, 1425.000], ["TopMetal1", 709.380, 1525.000],
  ["TopMetal1", 709.380, 1625.000], ["TopMetal1", 709.380, 1725.000], ["TopMetal1", 709.380, 1825.000], ["TopMetal1", 709.380, 1925.000],
  ["TopMetal1", 784.980, 25.000], ["TopMetal1", 784.980, 125.000], ["TopMetal1", 784.980, 225.000], ["TopMetal1", 784.980, 325.000],
  ["TopMetal1", 784.980, 425.000], ["TopMetal1", 784.980, 525.000], ["TopMetal1", 784.980, 625.000], ["TopMetal1", 784.980, 725.000],
  ["TopMetal1", 784.980, 825.000], ["TopMetal1", 784.980, 925.000], ["TopMetal1", 784.980, 1025.000], ["TopMetal1", 784.980, 1125.000],
  ["TopMetal1", 784.980, 1225.000], ["TopMetal1", 784.980, 1325.000], ["TopMetal1", 784.980, 1425.000], ["TopMetal1", 784.980, 1525.000],
  ["TopMetal1", 784.980, 1625.000], ["TopMetal1", 784.980, 1725.000], ["TopMetal1", 784.980, 1825.000], ["TopMetal1", 784.980, 1925.000],
  ["TopMetal1", 860.580, 25.000], ["TopMetal1", 860.580, 125.000], ["TopMetal1", 860.580, 225.000], ["TopMetal1", 860.580, 325.000],
  ["TopMetal1", 860.580, 425.000], ["TopMetal1", 860.580, 525.000], ["TopMetal1", 860.580, 625.000], ["TopMetal1", 860.580, 725.000],
  ["TopMetal1", 860.580, 825.000], ["TopMetal1", 860.580, 925.000], ["TopMetal1", 860.580, 1025.000], ["TopMetal1", 860.580, 1125.000],
  ["TopMetal1", 860.580, 1225.000], ["TopMetal1", 860.580, 1325.000], ["TopMetal1", 860.580, 1425.000], ["TopMetal1", 860.580, 1525.000],
  ["TopMetal1", 860.580, 1625.000], ["TopMetal1", 860.580, 1725.000], ["TopMetal1", 860.580, 1825.000], ["TopMetal1", 860.580, 1925.000],
  ["TopMetal1", 936.180, 25.000], ["TopMetal1", 936.180, 125.000], ["TopMetal1", 936.180, 225.000], ["TopMetal1", 936.180, 325.000],
  ["TopMetal1", 936.180, 425.000], ["TopMetal1", 936.180, 525.000], ["TopMetal1", 936.180, 625.000], ["TopMetal1", 936.180, 725.000],
  ["TopMetal1", 936.180, 825.000], ["TopMetal1", 936.180, 925.000], ["TopMetal1", 936.180, 1025.000], ["TopMetal1", 936.180, 1125.000],
  ["TopMetal1", 936.180, 1225.000], ["TopMetal1", 936.180, 1325.000], ["TopMetal1", 936.180, 1425.000], ["TopMetal1", 936.180, 1525.000],
  ["TopMetal1", 936.180, 1625.000], ["TopMetal1", 936.180, 1725.000], ["TopMetal1", 936.180, 1825.000], ["TopMetal1", 936.180, 1925.000],
  ["TopMetal1", 1011.780, 25.000], ["TopMetal1", 1011.780, 125.000], ["TopMetal1", 1011.780, 225.000], ["TopMetal1", 1011.780, 325.000],
  ["TopMetal1", 1011.780, 425.000], ["TopMetal1", 1011.780, 525.000], ["TopMetal1", 1011.780, 625.000], ["TopMetal1", 1011.780, 725.000],
  ["TopMetal1", 1011.780, 825.000], ["TopMetal1", 1011.780, 925.000], ["TopMetal1", 1011.780, 1025.000], ["TopMetal1", 1011.780, 1125.000],
  ["TopMetal1", 1011.780, 1225.000], ["TopMetal1", 1011.780, 1325.000], ["TopMetal1", 1011.780, 1425.000], ["TopMetal1", 1011.780, 1525.000],
  ["TopMetal1", 1011.780, 1625.000], ["TopMetal1", 1011.780, 1725.000], ["TopMetal1", 1011.780, 1825.000], ["TopMetal1", 1011.780, 1925.000],
  ["TopMetal1", 1087.380, 25.000], ["TopMetal1", 1087.380, 125.000], ["TopMetal1", 1087.380, 225.000], ["TopMetal1", 1087.380, 325.000],
  ["TopMetal1", 1087.380, 425.000], ["TopMetal1", 1087.380, 525.000], ["TopMetal1", 1087.380, 625.000], ["TopMetal1", 1087.380, 725.000],
  ["TopMetal1", 1087.380, 825.000], ["TopMetal1", 1087.380, 925.000], ["TopMetal1", 1087.380, 1025.000], ["TopMetal1", 1087.380, 1125.000],
  ["TopMetal1", 1087.380, 1225.000], ["TopMetal1", 1087.380, 1325.000], ["TopMetal1", 1087.380, 1425.000], ["TopMetal1", 1087.380, 1525.000],
  ["TopMetal1", 1087.380, 1625.000], ["TopMetal1", 1087.380, 1725.000], ["TopMetal1", 1087.380, 1825.000], ["TopMetal1", 1087.380, 1925.000],
  ["TopMetal1", 1162.980, 25.000], ["TopMetal1", 1162.980, 125.000], ["TopMetal1", 1162.980, 225.000], ["TopMetal1", 1162.980, 325.000],
  ["TopMetal1", 1162.980, 425.000], ["TopMetal1", 1162.980, 525.000], ["TopMetal1", 1162.980, 625.000], ["TopMetal1", 1162.980, 725.000],
  ["TopMetal1", 1162.980, 825.000], ["TopMetal1", 1162.980, 925.000], ["TopMetal1", 1162.980, 1025.000], ["TopMetal1", 1162.980, 1125.000],
  ["TopMetal1", 1162.980, 1225.000], ["TopMetal1", 1162.980, 1325.000], ["TopMetal1", 1162.980, 1425.000], ["TopMetal1", 1162.980, 1525.000],
  ["TopMetal1", 1162.980, 1625.000], ["TopMetal1", 1162.980, 1725.000], ["TopMetal1", 1162.980, 1825.000], ["TopMetal1", 1162.980, 1925.000],
  ["TopMetal1", 1238.580, 25.000], ["TopMetal1", 1238.580, 125.000], ["TopMetal1", 1238.580, 225.000], ["TopMetal1", 1238.580, 325.000],
  ["TopMetal1", 1238.580, 425.000], ["TopMetal1", 1238.580, 525.000], ["TopMetal1", 1238.580, 625.000], ["TopMetal1", 1238.580, 725.000],
  ["TopMetal1", 1238.580, 825.000], ["TopMetal1", 1238.580, 925.000], ["TopMetal1", 1238.580, 1025.000], ["TopMetal1", 1238.580, 1125.000],
  ["TopMetal1", 1238.580, 1225.000], ["TopMetal1", 1238.580, 1325.000], ["TopMetal1", 1238.580, 1425.000], ["TopMetal1", 1238.580, 1525.000],
  ["TopMetal1", 1238.580, 1625.000], ["TopMetal1", 1238.580, 1725.000], ["TopMetal1", 1238.580, 1825.000], ["TopMetal1", 1238.580, 1925.000],
  ["TopMetal1", 1314.180, 25.000], ["TopMetal1", 1314.180, 125.000], ["TopMetal1", 1314.180, 225.000], ["TopMetal1", 1314.180, 325.000],
  ["TopMetal1", 1314.180, 425.000], ["TopMetal1", 1314.180, 525.000], ["TopMetal1", 1314.180, 625.000], ["TopMetal1", 1314.180, 725.000],
  ["TopMetal1", 1314.180, 825.000], ["TopMetal1", 1314.180, 925.000], ["TopMetal1", 1314.180, 1025.000], ["TopMetal1", 1314.180, 1125.000],
  ["TopMetal1", 1314.180, 1225.000], ["TopMetal1", 1314.180, 1325.000], ["TopMetal1", 1314.180, 1425.000], ["TopMetal1", 1314.180, 1525.000],
  ["TopMetal1", 1314.180, 1625.000], ["TopMetal1", 1314.180, 1725.000], ["TopMetal1", 1314.180, 1825.000], ["TopMetal1", 1314.180, 1925.000],
  ["TopMetal1", 1389.780, 25.000], ["TopMetal1", 1389.780, 125.000], ["TopMetal1", 1389.780, 225.000], ["TopMetal1", 1389.780, 325.000],
  ["TopMetal1", 1389.780, 425.000], ["TopMetal1", 1389.780, 525.000], ["TopMetal1", 1389.780, 625.000], ["TopMetal1", 1389.780, 725.000],
  ["TopMetal1", 1389.780, 825.000], ["TopMetal1", 1389.780, 925.000], ["TopMetal1", 1389.780, 1025.000], ["TopMetal1", 1389.780, 1125.000],
  ["TopMetal1", 1389.780, 1225.000], ["TopMetal1", 1389.780, 1325.000], ["TopMetal1", 1389.780, 1425.000], ["TopMetal1", 1389.780, 1525.000],
  ["TopMetal1", 1389.780, 1625.000], ["TopMetal1", 1389.780, 1725.000], ["TopMetal1", 1389.780, 1825.000], ["TopMetal1", 1389.780, 1925.000],
  ["TopMetal1", 1465.380, 25.000], ["TopMetal1", 1465.380, 125.000], ["TopMetal1", 1465.380, 225.000], ["TopMetal1", 1465.380, 325.000],
  ["TopMetal1", 1465.380, 425.000], ["TopMetal1", 1465.380, 525.000], ["TopMetal1", 1465.380, 625.000], ["TopMetal1", 1465.380, 725.000],
  ["TopMetal1", 1465.380, 825.000], ["TopMetal1", 1465.380, 925.000], ["TopMetal1", 1465.380, 1025.000], ["TopMetal1", 1465.380, 1125.000],
  ["TopMetal1", 1465.380, 1225.000], ["TopMetal1", 1465.380, 1325.000], ["TopMetal1", 1465.380, 1425.000], ["TopMetal1", 1465.380, 1525.000],
  ["TopMetal1", 1465.380, 1625.000], ["TopMetal1", 1465.380, 1725.000], ["TopMetal1", 1465.380, 1825.000], ["TopMetal1", 1465.380, 1925.000],
  ["TopMetal1", 1540.980, 25.000], ["TopMetal1", 1540.980, 125.000], ["TopMetal1", 1540.980, 225.000], ["TopMetal1", 1540.980, 325.000],
  ["TopMetal1", 1540.980, 425.000], ["TopMetal1", 1540.980, 525.000], ["TopMetal1", 1540.980, 625.000], ["TopMetal1", 1540.980, 725.000],
  ["TopMetal1", 1540.980, 825.000], ["TopMetal1", 1540.980, 925.000], ["TopMetal1", 1540.980, 1025.000], ["TopMetal1", 1540.980, 1125.000],
  ["TopMetal1", 1540.980, 1225.000], ["TopMetal1", 1540.980, 1325.000], ["TopMetal1", 1540.980, 1425.000], ["TopMetal1", 1540.980, 1525.000],
  ["TopMetal1", 1540.980, 1625.000], ["TopMetal1", 1540.980, 1725.000], ["TopMetal1", 1540.980, 1825.000], ["TopMetal1", 1540.980, 1925.000],
  ["TopMetal1", 1616.580, 25.000], ["TopMetal1", 1616.580, 125.000], ["TopMetal1", 1616.580, 225.000], ["TopMetal1", 1616.580, 325.000],
  ["TopMetal1", 1616.580, 425.000], ["TopMetal1", 1616.580, 525.000], ["TopMetal1", 1616.580, 625.000], ["TopMetal1", 1616.580, 725.000],
  ["TopMetal1", 1616.580, 825.000], ["TopMetal1", 1616.580, 925.000], ["TopMetal1", 1616.580, 1025.000], ["TopMetal1", 1616.580, 1125.000],
  ["TopMetal1", 1616.580, 1225.000], ["TopMetal1", 1616.580, 1325.000], ["TopMetal1", 1616.580, 1425.000], ["TopMetal1", 1616.580, 1525.000],
  ["TopMetal1", 1616.580, 1625.000], ["TopMetal1", 1616.580, 1725.000], ["TopMetal1", 1616.580, 1825.000], ["TopMetal1", 1616.580, 1925.000],
  ["TopMetal1", 1692.180, 25.000], ["TopMetal1", 1692.180, 125.000], ["TopMetal1", 1692.180, 225.000], ["TopMetal1", 1692.180, 325.000],
  ["TopMetal1", 1692.180, 425.000], ["TopMetal1", 1692.180, 525.000], ["TopMetal1", 1692.180, 625.000], ["TopMetal1", 1692.180, 725.000],
  ["TopMetal1", 1692.180, 825.000], ["TopMetal1", 1692.180, 925.000], ["TopMetal1", 1692.180, 1025.000], ["TopMetal1", 1692.180, 1125.000],
  ["TopMetal1", 1692.180, 1225.000], ["TopMetal1", 1692.180, 1325.000], ["TopMetal1", 1692.180, 1425.000], ["TopMetal1", 1692.180, 1525.000],
  ["TopMetal1", 1692.180, 1625.000], ["TopMetal1", 1692.180, 1725.000], ["TopMetal1", 1692.180, 1825.000], ["TopMetal1", 1692.180, 1925.000],
  ["TopMetal1", 1767.780, 25.000], ["TopMetal1", 1767.780, 125.000], ["TopMetal1", 1767.780, 225.000], ["TopMetal1", 1767.780, 325.000],
  ["TopMetal1", 1767.780, 425.000], ["TopMetal1", 1767.780, 525.000], ["TopMetal1", 1767.780, 625.000], ["TopMetal1", 1767.780, 725.000],
  ["TopMetal1", 1767.780, 825.000], ["TopMetal1", 1767.780, 925.000], ["TopMetal1", 1767.780, 1025.000], ["TopMetal1", 1767.780, 1125.000],
  ["TopMetal1", 1767.780, 1225.000], ["TopMetal1", 1767.780, 1325.000], ["TopMetal1", 1767.780, 1425.000], ["TopMetal1", 1767.780, 1525.000],
  ["TopMetal1", 1767.780, 1625.000], ["TopMetal1", 1767.780, 1725.000], ["TopMetal1", 1767.780, 1825.000], ["TopMetal1", 1767.780, 1925.000],
  ["TopMetal1", 1843.380, 25.000], ["TopMetal1", 1843.380, 125.000], ["TopMetal1", 1843.380, 225.000], ["TopMetal1", 1843.380, 325.000],
  ["TopMetal1", 1843.380, 425.000], ["TopMetal1", 1843.380, 525.000], ["TopMetal1", 1843.380, 625.000], ["TopMetal1", 1843.380, 725.000],
  ["TopMetal1", 1843.380, 825.000], ["TopMetal1", 1843.380, 925.000], ["TopMetal1", 1843.380, 1025.000], ["TopMetal1", 1843.380, 1125.000],
  ["TopMetal1", 1843.380, 1225.000], ["TopMetal1", 1843.380, 1325.000], ["TopMetal1", 1843.380, 1425.000], ["TopMetal1", 1843.380, 1525.000],
  ["TopMetal1", 1843.380, 1625.000], ["TopMetal1", 1843.380, 1725.000], ["TopMetal1", 1843.380, 1825.000], ["TopMetal1", 1843.380, 1925.000],
  ["TopMetal1", 1918.980, 25.000], ["TopMetal1", 1918.980, 125.000], ["TopMetal1", 1918.980, 225.000], ["TopMetal1", 1918.980, 325.000],
  ["TopMetal1", 1918.980, 425.000], ["TopMetal1", 1918.980, 525.000], ["TopMetal1", 1918.980, 625.000], ["TopMetal1", 1918.980, 725.000],
  ["TopMetal1", 1918.980, 825.000], ["TopMetal1", 1918.980, 925.000], ["TopMetal1", 1918.980, 1025.000], ["TopMetal1", 1918.980, 1125.000],
  ["TopMetal1", 1918.980, 1225.000], ["TopMetal1", 1918.980, 1325.000], ["TopMetal1", 1918.980, 1425.000], ["TopMetal1", 1918.980, 1525.000],
  ["TopMetal1", 1918.980, 1625.000], ["TopMetal1", 1918.980, 1725.000], ["TopMetal1", 1918.980, 1825.000], ["TopMetal1", 1918.980, 1925.000],
  ["TopMetal1", 1994.580, 25.000], ["TopMetal1", 1994.580, 125.000], ["TopMetal1", 1994.580, 225.000], ["TopMetal1", 1994.580, 325.000],
  ["TopMetal1", 1994.580, 425.000], ["TopMetal1", 1994.580, 525.000], ["TopMetal1", 1994.580, 625.000], ["TopMetal1", 1994.580, 725.000],
  ["TopMetal1", 1994.580, 825.000], ["TopMetal1", 1994.580, 925.000], ["TopMetal1", 1994.580, 1025.000], ["TopMetal1", 1994.580, 1125.000],
  ["TopMetal1", 1994.580, 1225.000], ["TopMetal1", 1994.580, 1325.000], ["TopMetal1", 1994.580, 1425.000], ["TopMetal1", 1994.580, 1525.000],
  ["TopMetal1", 1994.580, 1625.000], ["TopMetal1", 1994.580, 1725.000], ["TopMetal1", 1994.580, 1825.000], ["TopMetal1", 1994.580, 1925.000],
  ["TopMetal1", 2070.180, 25.000], ["TopMetal1", 2070.180, 125.000], ["TopMetal1", 2070.180, 225.000], ["TopMetal1", 2070.180, 325.000],
  ["TopMetal1", 2070.180, 425.000], ["TopMetal1", 2070.180, 525.000], ["TopMetal1", 2070.180, 625.000], ["TopMetal1", 2070.180, 725.000],
  ["TopMetal1", 2070.180, 825.000], ["TopMetal1", 2070.180, 925.000], ["TopMetal1", 2070.180, 1025.000], ["TopMetal1", 2070.180, 1125.000],
  ["TopMetal1", 2070.180, 1225.000], ["TopMetal1", 2070.180, 1325.000], ["TopMetal1", 2070.180, 1425.000], ["TopMetal1", 2070.180, 1525.000],
  ["TopMetal1", 2070.180, 1625.000], ["TopMetal1", 2070.180, 1725.000], ["TopMetal1", 2070.180, 1825.000], ["TopMetal1", 2070.180, 1925.000],
  ["TopMetal1", 2145.780, 25.000], ["TopMetal1", 2145.780, 125.000], ["TopMetal1", 2145.780, 225.000], ["TopMetal1", 2145.780, 325.000],
  ["TopMetal1", 2145.780, 425.000], ["TopMetal1", 2145.780, 525.000], ["TopMetal1", 2145.780, 625.000], ["TopMetal1", 2145.780, 725.000],
  ["TopMetal1", 2145.780, 825.000], ["TopMetal1", 2145.780, 925.000], ["TopMetal1", 2145.780, 1025.000], ["TopMetal1", 2145.780, 1125.000],
  ["TopMetal1", 2145.780, 1225.000], ["TopMetal1", 2145.780, 1325.000], ["TopMetal1", 2145.780, 1425.000], ["TopMetal1", 2145.780, 1525.000],
  ["TopMetal1", 2145.780, 1625.000], ["TopMetal1", 2145.780, 1725.000], ["TopMetal1", 2145.780, 1825.000], ["TopMetal1", 2145.780, 1925.000],
  ["TopMetal1", 2221.380, 25.000], ["TopMetal1", 2221.380, 125.000], ["TopMetal1", 2221.380, 225.000], ["TopMetal1", 2221.380, 325.000],
  ["TopMetal1", 2221.380, 425.000], ["TopMetal1", 2221.380, 525.000], ["TopMetal1", 2221.380, 625.000], ["TopMetal1", 2221.380, 725.000],
  ["TopMetal1", 2221.380, 825.000], ["TopMetal1", 2221.380, 925.000], ["TopMetal1", 2221.380, 1025.000], ["TopMetal1", 2221.380, 1125.000],
  ["TopMetal1", 2221.380, 1225.000], ["TopMetal1", 2221.380, 1325.000], ["TopMetal1", 2221.380, 1425.000], ["TopMetal1", 2221.380, 1525.000],
  ["TopMetal1", 2221.380, 1625.000], ["TopMetal1", 2221.380, 1725.000], ["TopMetal1", 2221.380, 1825.000], ["TopMetal1", 2221.380, 1925.000],
  ["TopMetal1", 2296.980, 25.000], ["TopMetal1", 2296.980, 125.000], ["TopMetal1", 2296.980, 225.000], ["TopMetal1", 2296.980, 325.000],
  ["TopMetal1", 2296.980, 425.000], ["TopMetal1", 2296.980, 525.000], ["TopMetal1", 2296.980, 625.000], ["TopMetal1", 2296.980, 725.000],
  ["TopMetal1", 2296.980, 825.000], ["TopMetal1", 2296.980, 925.000], ["TopMetal1", 2296.980, 1025.000], ["TopMetal1", 2296.980, 1125.000],
  ["TopMetal1", 2296.980, 1225.000], ["TopMetal1", 2296.980, 1325.000], ["TopMetal1", 2296.980, 1425.000], ["TopMetal1", 2296.980, 1525.000],
  ["TopMetal1", 2296.980, 1625.000], ["TopMetal1", 2296.980, 1725.000], ["TopMetal1", 2296.980, 1825.000], ["TopMetal1", 2296.980, 1925.000],
  ["TopMetal1", 2372.580, 25.000], ["TopMetal1", 2372.580, 125.000], ["TopMetal1", 2372.580, 225.000], ["TopMetal1", 2372.580, 325.000],
  ["TopMetal1", 2372.580, 425.000], ["TopMetal1", 2372.580, 525.000], ["TopMetal1", 2372.580, 625.000], ["TopMetal1", 2372.580, 725.000],
  ["TopMetal1", 2372.580, 825.000], ["TopMetal1", 2372.580, 925.000], ["TopMetal1", 2372.580, 1025.000], ["TopMetal1", 2372.580, 1125.000],
  ["TopMetal1", 2372.580, 1225.000], ["TopMetal1", 2372.580, 1325.000], ["TopMetal1", 2372.580, 1425.000], ["TopMetal1", 2372.580, 1525.000],
  ["TopMetal1", 2372.580, 1625.000], ["TopMetal1", 2372.580, 1725.000], ["TopMetal1", 2372.580, 1825.000], ["TopMetal1", 2372.580, 1925.000],
]
sources.VSS = [
  ["TopMetal1", 66.780, 75.000], ["TopMetal1", 66.780, 175.000], ["TopMetal1", 66.780, 275.000], ["TopMetal1", 66.780, 375.000],
  ["TopMetal1", 66.780, 475.000], ["TopMetal1", 66.780, 575.000], ["TopMetal1", 66.780, 675.000], ["TopMetal1", 66.780, 775.000],
  ["TopMetal1", 66.780, 875.000], ["TopMetal1", 66.780, 975.000], ["TopMetal1", 66.780, 1075.000], ["TopMetal1", 66.780, 1175.000],
  ["TopMetal1", 66.780, 1275.000], ["TopMetal1", 66.780, 1375.000], ["TopMetal1", 66.780, 1475.000], ["TopMetal1", 66.780, 1575.000],
  ["TopMetal1", 66.780, 1675.000], ["TopMetal1", 66.780, 1775.000], ["TopMetal1", 66.780, 1875.000], ["TopMetal1", 142.380, 75.000],
  ["TopMetal1", 142.380, 175.000], ["TopMetal1", 142.380, 275.000], ["TopMetal1", 142.380, 375.000], ["TopMetal1", 142.380, 475.000],
  ["TopMetal1", 142.380, 575.000], ["TopMetal1", 142.380, 675.000], ["TopMetal1", 142.380, 775.000], ["TopMetal1", 142.380, 875.000],
  ["TopMetal1", 142.380, 975.000], ["TopMetal1", 142.380, 1075.000], ["TopMetal1", 142.380, 1175.000], ["TopMetal1", 142.380, 1275.000],
  ["TopMetal1", 142.380, 1375.000], ["TopMetal1", 142.380, 1475.000], ["TopMetal1", 142.380, 1575.000], ["TopMetal1", 142.380, 1675.000],
  ["TopMetal1", 142.380, 1775.000], ["TopMetal1", 142.380, 1875.000], ["TopMetal1", 217.980, 75.000], ["TopMetal1", 217.980, 175.000],
  ["TopMetal1", 217.980, 275.000], ["TopMetal1", 217.980, 375.000], ["TopMetal1", 217.980, 475.000], ["TopMetal1", 217.980, 575.000],
  ["TopMetal1", 217.980, 675.000], ["TopMetal1", 217.980, 775.000], ["TopMetal1", 217.980, 875.000], ["TopMetal1", 217.980, 975.000],
  ["TopMetal1", 217.980, 1075.000], ["TopMetal1", 217.980, 1175.000], ["TopMetal1", 217.980, 1275.000], ["TopMetal1", 217.980, 1375.000],
  ["TopMetal1", 217.980, 1475.000], ["TopMetal1", 217.980, 1575.000], ["TopMetal1", 217.980, 1675.000], ["TopMetal1", 217.980, 1775.000],
  ["TopMetal1", 217.980, 1875.000], ["TopMetal1", 293.580, 75.000], ["TopMetal1", 293.580, 175.000], ["TopMetal1", 293.580, 275.000],
  ["TopMetal1", 293.580, 375.000], ["TopMetal1", 293.580, 475.000], ["TopMetal1", 293.580, 575.000], ["TopMetal1", 293.580, 675.000],
  ["TopMetal1", 293.580, 775.000], ["TopMetal1", 293.580, 875.000], ["TopMetal1", 293.580, 975.000], ["TopMetal1", 293.580, 1075.000],
  ["TopMetal1", 293.580, 1175.000], ["TopMetal1", 293.580, 1275.000], ["TopMetal1", 293.580, 1375.000], ["TopMetal1", 293.580, 1475.000],
  ["TopMetal1", 293.580, 1575.000], ["TopMetal1", 293.580, 1675.000], ["TopMetal1", 293.580, 1775.000], ["TopMetal1", 293.580, 1875.000],
  ["TopMetal1", 369.180, 75.000], ["TopMetal1", 369.180, 175.000], ["TopMetal1", 369.180, 275.000], ["TopMetal1", 369.180, 375.000],
  ["TopMetal1", 369.180, 475.000], ["TopMetal1", 369.180, 575.000], ["TopMetal1", 369.180, 675.000], ["TopMetal1", 369.180, 775.000],
  ["TopMetal1", 369.180, 875.000], ["TopMetal1", 369.180, 975.000], ["TopMetal1", 369.180, 1075.000], ["TopMetal1", 369.180, 1175.000],
  ["TopMetal1", 369.180, 1275.000], ["TopMetal1", 369.180, 1375.000], ["TopMetal1", 369.180, 1475.000], ["TopMetal1", 369.180, 1575.000],
  ["TopMetal1", 369.180, 1675.000], ["TopMetal1", 369.180, 1775.000], ["TopMetal1", 369.180, 1875.000], ["TopMetal1", 444.780, 75.000],
  ["TopMetal1", 444.780, 175.000], ["TopMetal1", 444.780, 275.000], ["TopMetal1", 444.780, 375.000], ["TopMetal1", 444.780, 475.000],
  ["TopMetal1", 444.780, 575.000], ["TopMetal1", 444.780, 675.000], ["TopMetal1", 444.780, 775.000], ["TopMetal1", 444.780, 875.000],
  ["TopMetal1", 444.780, 975.000], ["TopMetal1", 444.780, 1075.000], ["TopMetal1", 444.780, 1175.000], ["TopMetal1", 444.780, 1275.000],
  ["TopMetal1", 444.780, 1375.000], ["TopMetal1", 444.780, 1475.000], ["TopMetal1", 444.780, 1575.000], ["TopMetal1", 444.780, 1675.000],
  ["TopMetal1", 444.780, 1775.000], ["TopMetal1", 444.780, 1875.000], ["TopMetal1", 520.380, 75.000], ["TopMetal1", 520.380, 175.000],
  ["TopMetal1", 520.380, 275.000], ["TopMetal1", 520.380, 375.000], ["TopMetal1", 520.380, 475.000], ["TopMetal1", 520.380, 575.000],
  ["TopMetal1", 520.380, 675.000], ["TopMetal1", 520.380, 775.000], ["TopMetal1", 520.380, 875.000], ["TopMetal1", 520.380, 975.000],
  ["TopMetal1", 520.380, 1075.000], ["TopMetal1", 520.380, 1175.000], ["TopMetal1", 520.380, 1275.000], ["TopMetal1", 520.380, 1375.000],
  ["TopMetal1", 520.380, 1475.000], ["TopMetal1", 520.380, 1575.000], ["TopMetal1", 520.380, 1675.000], ["TopMetal1", 520.380, 1775.000],
  ["TopMetal1", 520.380, 1875.000], ["TopMetal1", 595.980, 75.000], ["TopMetal1", 595.980, 175.000], ["TopMetal1", 595.980, 275.000],
  ["TopMetal1", 595.980, 375.000], ["TopMetal1", 595.980, 475.000], ["TopMetal1", 595.980, 575.000], ["TopMetal1", 595.980, 675.000],
  ["TopMetal1", 595.980, 775.000], ["TopMetal1", 595.980, 875.000], ["TopMetal1", 595.980, 975.000], ["TopMetal1", 595.980, 1075.000],
  ["TopMetal1", 595.980, 1175.000], ["TopMetal1", 595.980, 1275.000], ["TopMetal1", 595.980, 1375.000], ["TopMetal1", 595.980, 1475.000],
  ["TopMetal1", 595.980, 1575.000], ["TopMetal1", 595.980, 1675.000], ["TopMetal1", 595.980, 1775.000], ["TopMetal1", 595.980, 1875.000],
  ["TopMetal1", 671.580, 75.000], ["TopMetal1", 671.580, 175.000], ["TopMetal1", 671.580, 275.000], ["TopMetal1", 671.580, 375.000],
  ["TopMetal1", 671.580, 475.000], ["TopMetal1", 671.580, 575.000], ["TopMetal1", 671.580, 675.000], ["TopMetal1", 671.580, 775.000],
  ["TopMetal1", 671.580, 875.000], ["TopMetal1", 671.580, 975.000], ["TopMetal1", 671.580, 1075.000], ["TopMetal1", 671.580, 1175.000],
  ["TopMetal1", 671.580, 1275.000], ["TopMetal1", 671.580, 1375.000], ["TopMetal1", 671.580, 1475.000], ["TopMetal1", 671.580, 1575.000],
  ["TopMetal1", 671.580, 1675.000], ["TopMetal1", 671.580, 1775.000], ["TopMetal1", 671.580, 1875.000], ["TopMetal1", 747.180, 75.000],
  ["TopMetal1", 747.180, 175.000], ["TopMetal1", 747.180, 275.000], ["TopMetal1", 747.180, 375.000], ["TopMetal1", 747.180, 475.000],
  ["TopMetal1", 747.180, 575.000], ["TopMetal1", 747.180, 675.000], ["TopMetal1", 747.180, 775.000], ["TopMetal1", 747.180, 875.000],
  ["TopMetal1", 747.180, 975.000], ["TopMetal1", 747.180, 1075.000], ["TopMetal1", 747.180, 1175.000], ["TopMetal1", 747.180, 1275.000],
  ["TopMetal1", 747.180, 1375.000], ["TopMetal1", 747.180, 1475.000], ["TopMetal1", 747.180, 1575.000], ["TopMetal1", 747.180, 1675.000],
  ["TopMetal1", 747.180, 1775.000], ["TopMetal1", 747.180, 1875.000], ["TopMetal1", 822.780, 75.000], ["TopMetal1", 822.780, 175.000],
  ["TopMetal1", 822.780, 275.000], ["TopMetal1", 822.780, 375.000], ["TopMetal1", 822.780, 475.000], ["TopMetal1", 822.780, 575.000],
  ["TopMetal1", 822.780, 675.000], ["TopMetal1", 822.780, 775.000], ["TopMetal1", 822.780, 875.000], ["TopMetal1", 822.780, 975.000],
  ["TopMetal1", 822.780, 1075.000], ["TopMetal1", 822.780, 1175.000], ["TopMetal1", 822.780, 1275.000], ["TopMetal1", 822.780, 1375.000],
  ["TopMetal1", 822.780, 1475.000], ["TopMetal1", 822.780, 1575.000], ["TopMetal1", 822.780, 1675.000], ["TopMetal1", 822.780, 1775.000],
  ["TopMetal1", 822.780, 1875.000], ["TopMetal1", 898.380, 75.000], ["TopMetal1", 898.380, 175.000], ["TopMetal1", 898.380, 275.000],
  ["TopMetal1", 898.380, 375.000], ["TopMetal1", 898.380, 475.000], ["TopMetal1", 898.380, 575.000], ["TopMetal1", 898.380, 675.000],
  ["TopMetal1", 898.380, 775.000], ["TopMetal1", 898.380, 875.000], ["TopMetal1", 898.380, 975.000], ["TopMetal1", 898.380, 1075.000],
  ["TopMetal1", 898.380, 1175.000], ["TopMetal1", 898.380, 1275.000], ["TopMetal1", 898.380, 1375.000], ["TopMetal1", 898.380, 1475.000],
  ["TopMetal1", 898.380, 1575.000], ["TopMetal1", 898.380, 1675.000], ["TopMetal1", 898.380, 1775.000], ["TopMetal1", 898.380, 1875.000],
  ["TopMetal1", 973.980, 75.000], ["TopMetal1", 973.980, 175.000], ["TopMetal1", 973.980, 275.000], ["TopMetal1", 973.980, 375.000],
  ["TopMetal1", 973.980, 475.000], ["TopMetal1", 973.980, 575.000], ["TopMetal1", 973.980, 675.000], ["TopMetal1", 973.980, 775.000],
  ["TopMetal1", 973.980, 875.000], ["TopMetal1", 973.980, 975.000], ["TopMetal1", 973.980, 1075.000], ["TopMetal1", 973.980, 1175.000],
  ["TopMetal1", 973.980, 1275.000], ["TopMetal1", 973.980, 1375.000], ["TopMetal1", 973.980, 1475.000], ["TopMetal1", 973.980, 1575.000],
  ["TopMetal1", 973.980, 1675.000], ["TopMetal1", 973.980, 1775.000], ["TopMetal1", 973.980, 1875.000], ["TopMetal1", 1049.580, 75.000],
  ["TopMetal1", 1049.580, 175.000], ["TopMetal1", 1049.580, 275.000], ["TopMetal1", 1049.580, 375.000], ["TopMetal1", 1049.580, 475.000],
  ["TopMetal1", 1049.580, 575.000], ["TopMetal1", 1049.580, 675.000], ["TopMetal1", 1049.580, 775.000], ["TopMetal1", 1049.580, 875.000],
  ["TopMetal1", 1049.580, 975.000], ["TopMetal1", 1049.580, 1075.000], ["TopMetal1", 1049.580, 1175.000], ["TopMetal1", 1049.580, 1275.000],
  ["TopMetal1", 1049.580, 1375.000], ["TopMetal1", 1049.580, 1475.000], ["TopMetal1", 1049.580, 1575.000], ["TopMetal1", 1049.580, 1675.000],
  ["TopMetal1", 1049.580, 1775.000], ["TopMetal1", 1049.580, 1875.000], ["TopMetal1", 1125.180, 75.000], ["TopMetal1", 1125.180, 175.000],
  ["TopMetal1", 1125.180, 275.000], ["TopMetal1", 1125.180, 375.000], ["TopMetal1", 1125.180, 475.000], ["TopMetal1", 1125.180, 575.000],
  ["TopMetal1", 1125.180, 675.000], ["TopMetal1", 1125.180, 775.000], ["TopMetal1", 1125.180, 875.000], ["TopMetal1", 1125.180, 975.000],
  ["TopMetal1", 1125.180, 1075.000], ["TopMetal1", 1125.180, 1175.000], ["TopMetal1", 1125.180, 1275.000], ["TopMetal1", 1125.180, 1375.000],
  ["TopMetal1", 1125.180, 1475.000], ["TopMetal1", 1125.180, 1575.000], ["TopMetal1", 1125.180, 1675.000], ["TopMetal1", 1125.180, 1775.000],
  ["TopMetal1", 1125.180, 1875.000], ["TopMetal1", 1200.780, 75.000], ["TopMetal1", 1200.780, 175.000], ["TopMetal1", 1200.780, 275.000],
  ["TopMetal1", 1200.780, 375.000], ["TopMetal1", 1200.780, 475.000], ["TopMetal1", 1200.780, 575.000], ["TopMetal1", 1200.780, 675.000],
  ["TopMetal1", 1200.780, 775.000], ["TopMetal1", 1200.780, 875.000], ["TopMetal1", 1200.780, 975.000], ["TopMetal1", 1200.780, 1075.000],
  ["TopMetal1", 1200.780, 1175.000], ["TopMetal1", 1200.780, 1275.000], ["TopMetal1", 1200.780, 1375.000], ["TopMetal1", 1200.780, 1475.000],
  ["TopMetal1", 1200.780, 1575.000], ["TopMetal1", 1200.780, 1675.000], ["TopMetal1", 1200.780, 1775.000], ["TopMetal1", 1200.780, 1875.000],
  ["TopMetal1", 1276.380, 75.000], ["TopMetal1", 1276.380, 175.000], ["TopMetal1", 1276.380, 275.000], ["TopMetal1", 1276.380, 375.000],
  ["TopMetal1", 1276.380, 475.000], ["TopMetal1", 1276.380, 575.000], ["TopMetal1", 1276.380, 675.000], ["TopMetal1", 1276.380, 775.000],
  ["TopMetal1", 1276.380, 875.000], ["TopMetal1", 1276.380, 975.000], ["TopMetal1", 1276.380, 1075.000], ["TopMetal1", 1276.380, 1175.000],
  ["TopMetal1", 1276.380, 1275.000], ["TopMetal1", 1276.380, 1375.000], ["TopMetal1", 1276.380, 1475.000], ["TopMetal1", 1276.380, 1575.000],
  ["TopMetal1", 1276.380, 1675.000], ["TopMetal1", 1276.380, 1775.000], ["TopMetal1", 1276.380, 1875.000], ["TopMetal1", 1351.980, 75.000],
  ["TopMetal1", 1351.980, 175.000], ["TopMetal1", 1351.980, 275.000], ["TopMetal1", 1351.980, 375.000], ["TopMetal1", 1351.980, 475.000],
  ["TopMetal1", 1351.980, 575.000], ["TopMetal1", 1351.980, 675.000], ["TopMetal1", 1351.980, 775.000], ["TopMetal1", 1351.980, 875.000],
  ["TopMetal1", 1351.980, 975.000], ["TopMetal1", 1351.980, 1075.000], ["TopMetal1", 1351.980, 1175.000], ["TopMetal1", 1351.980, 1275.000],
  ["TopMetal1", 1351.980, 1375.000], ["TopMetal1", 1351.980, 1475.000], ["TopMetal1", 1351.980, 1575.000], ["TopMetal1", 1351.980, 1675.000],
  ["TopMetal1", 1351.980, 1775.000], ["TopMetal1", 1351.980, 1875.000], ["TopMetal1", 1427.580, 75.000], ["TopMetal1", 1427.580, 175.000],
  ["TopMetal1", 1427.580, 275.000], ["TopMetal1", 1427.580, 375.000], ["TopMetal1", 1427.580, 475.000], ["TopMetal1", 1427.580, 575.000],
  ["TopMetal1", 1427.580, 675.000], ["TopMetal1", 1427.580, 775.000], ["TopMetal1", 1427.580, 875.000], ["TopMetal1", 1427.580, 975.000],
  ["TopMetal1", 1427.580, 1075.000], ["TopMetal1", 1427.580, 1175.000], ["TopMetal1", 1427.580, 1275.000], ["TopMetal1", 1427.580, 1375.000],
  ["TopMetal1", 1427.580, 1475.000], ["TopMetal1", 1427.580, 1575.000], ["TopMetal1", 1427.580, 1675.000], ["TopMetal1", 1427.580, 1775.000],
  ["TopMetal1", 1427.580, 1875.000], ["TopMetal1", 1503.180, 75.000], ["TopMetal1", 1503.180, 175.000], ["TopMetal1", 1503.180, 275.000],
  ["TopMetal1", 1503.180, 375.000], ["TopMetal1", 1503.180, 475.000], ["TopMetal1", 1503.180, 575.000], ["TopMetal1", 1503.180, 675.000],
  ["TopMetal1", 1503.180, 775.000], ["TopMetal1", 1503.180, 875.000], ["TopMetal1", 1503.180, 975.000], ["TopMetal1", 1503.180, 1075.000],
  ["TopMetal1", 1503.180, 1175.000], ["TopMetal1", 1503.180, 1275.000], ["TopMetal1", 1503.180, 1375.000], ["TopMetal1", 1503.180, 1475.000],
  ["TopMetal1", 1503.180, 1575.000], ["TopMetal1", 1503.180, 1675.000], ["TopMetal1", 1503.180, 1775.000], ["TopMetal1", 1503.180, 1875.000],
  ["TopMetal1", 1578.780, 75.000], ["TopMetal1", 1578.780, 175.000], ["TopMetal1", 1578.780, 275.000], ["TopMetal1", 1578.780, 375.000],
  ["TopMetal1", 1578.780, 475.000], ["TopMetal1", 1578.780, 575.000], ["TopMetal1", 1578.780, 675.000], ["TopMetal1", 1578.780, 775.000],
  ["TopMetal1", 1578.780, 875.000], ["TopMetal1", 1578.780, 975.000], ["TopMetal1", 1578.780, 1075.000], ["TopMetal1", 1578.780, 1175.000],
  ["TopMetal1", 1578.780, 1275.000], ["TopMetal1", 1578.780, 1375.000], ["TopMetal1", 1578.780, 1475.000], ["TopMetal1", 1578.780, 1575.000],
  ["TopMetal1", 1578.780, 1675.000], ["TopMetal1", 1578.780, 1775.000], ["TopMetal1", 1578.780, 1875.000], ["TopMetal1", 1654.380, 75.000],
  ["TopMetal1", 1654.380, 175.000], ["TopMetal1", 1654.380, 275.000], ["TopMetal1", 1654.380, 375.000], ["TopMetal1", 1654.380, 475.000],
  ["TopMetal1", 1654.380, 575.000], ["TopMetal1", 1654.380, 675.000], ["TopMetal1", 1654.380, 775.000], ["TopMetal1", 1654.380, 875.000],
  ["TopMetal1", 1654.380, 975.000], ["TopMetal1", 1654.380, 1075.000], ["TopMetal1", 1654.380, 1175.000], ["TopMetal1", 1654.380, 1275.000],
  ["TopMetal1", 1654.380, 1375.000], ["TopMetal1", 1654.380, 1475.000], ["TopMetal1", 1654.380, 1575.000], ["TopMetal1", 1654.380, 1675.000],
  ["TopMetal1", 1654.380, 1775.000], ["TopMetal1", 1654.380, 1875.000], ["TopMetal1", 1729.980, 75.000], ["TopMetal1", 1729.980, 175.000],
  ["TopMetal1", 1729.980, 275.000], ["TopMetal1", 1729.980, 375.000], ["TopMetal1", 1729.980, 475.000], ["TopMetal1", 1729.980, 575.000],
  ["TopMetal1", 1729.980, 675.000], ["TopMetal1", 1729.980, 775.000], ["TopMetal1", 1729.980, 875.000], ["TopMetal1", 1729.980, 975.000],
  ["TopMetal1", 1729.980, 1075.000], ["TopMetal1", 1729.980, 1175.000], ["TopMetal1", 1729.980, 1275.000], ["TopMetal1", 1729.980, 1375.000],
  ["TopMetal1", 1729.980, 1475.000], ["TopMetal1", 1729.980, 1575.000], ["TopMetal1", 1729.980, 1675.000], ["TopMetal1", 1729.980, 1775.000],
  ["TopMetal1", 1729.980, 1875.000], ["TopMetal1", 1805.580, 75.000], ["TopMetal1", 1805.580, 175.000], ["TopMetal1", 1805.580, 275.000],
  ["TopMetal1", 1805.580, 375.000], ["TopMetal1", 1805.580, 475.000], ["TopMetal1", 1805.580, 575.000], ["TopMetal1", 1805.580, 675.000],
  ["TopMetal1", 1805.580, 775.000], ["TopMetal1", 1805.580, 875.000], ["TopMetal1", 1805.580, 975.000], ["TopMetal1", 1805.580, 1075.000],
  ["TopMetal1", 1805.580, 1175.000], ["TopMetal1", 1805.580, 1275.000], ["TopMetal1", 1805.580, 1375.000], ["TopMetal1", 1805.580, 1475.000],
  ["TopMetal1", 1805.580, 1575.000], ["TopMetal1", 1805.580, 1675.000], ["TopMetal1", 1805.580, 1775.000], ["TopMetal1", 1805.580, 1875.000],
  ["TopMetal1", 1881.180, 75.000], ["TopMetal1", 1881.180, 175.000], ["TopMetal1", 1881.180, 275.000], ["TopMetal1", 1881.180, 375.000],
  ["TopMetal1", 1881.180, 475.000], ["TopMetal1", 1881.180, 575.000], ["TopMetal1", 1881.180, 675.000], ["TopMetal1", 1881.180, 775.000],
  ["TopMetal1", 1881.180, 875.000], ["TopMetal1", 1881.180, 975.000], ["TopMetal1", 1881.180, 1075.000], ["TopMetal1", 1881.180, 1175.000],
  ["TopMetal1", 1881.180, 1275.000], ["TopMetal1", 1881.180, 1375.000], ["TopMetal1", 1881.180, 1475.000], ["TopMetal1", 1881.180, 1575.000],
  ["TopMetal1", 1881.180, 1675.000], ["TopMetal1", 1881.180, 1775.000], ["TopMetal1", 1881.180, 1875.000], ["TopMetal1", 1956.780, 75.000],
  ["TopMetal1", 1956.780, 175.000], ["TopMetal1", 1956.780, 275.000], ["TopMetal1", 1956.780, 375.000], ["TopMetal1", 1956.780, 475.000],
  ["TopMetal1", 1956.780, 575.000], ["TopMetal1", 1956.780, 675.000], ["TopMetal1", 1956.780, 775.000], ["TopMetal1", 1956.780, 875.000],
  ["TopMetal1", 1956.780, 975.000], ["TopMetal1", 1956.780, 1075.000], ["TopMetal1", 1956.780, 1175.000], ["TopMetal1", 1956.780, 1275.000],
  ["TopMetal1", 1956.780, 1375.000], ["TopMetal1", 1956.780, 1475.000], ["TopMetal1", 1956.780, 1575.000], ["TopMetal1", 1956.780, 1675.000],
  ["TopMetal1", 1956.780, 1775.000], ["TopMetal1", 1956.780, 1875.000], ["TopMetal1", 2032.380, 75.000], ["TopMetal1", 2032.380, 175.000],
  ["TopMetal1", 2032.380, 275.000], ["TopMetal1", 2032.380, 375.000], ["TopMetal1", 2032.380, 475.000], ["TopMetal1", 2032.380, 575.000],
  ["TopMetal1", 2032.380, 675.000], ["TopMetal1", 2032.380, 775.000], ["TopMetal1", 2032.380, 875.000], ["TopMetal1", 2032.380, 975.000],
  ["TopMetal1", 2032.380, 1075.000], ["TopMetal1", 2032.380, 1175.000], ["TopMetal1", 2032.380, 1275.000], ["TopMetal1", 2032.380, 1375.000],
  ["TopMetal1", 2032.380, 1475.000], ["TopMetal1", 2032.380, 1575.000], ["TopMetal1", 2032.380, 1675.000], ["TopMetal1", 2032.380, 1775.000],
  ["TopMetal1", 2032.380, 1875.000], ["TopMetal1", 2107.980, 75.000], ["TopMetal1", 2107.980, 175.000], ["TopMetal1", 2107.980, 275.000],
  ["TopMetal1", 2107.980, 375.000], ["TopMetal1", 2107.980, 475.000], ["TopMetal1", 2107.980, 575.000], ["TopMetal1", 2107.980, 675.000],
  ["TopMetal1", 2107.980, 775.000], ["TopMetal1", 2107.980, 875.000], ["TopMetal1", 2107.980, 975.000], ["TopMetal1", 2107.980, 1075.000],
  ["TopMetal1", 2107.980, 1175.000], ["TopMetal1", 2107.980, 1275.000], ["TopMetal1", 2107.980, 1375.000], ["TopMetal1", 2107.980, 1475.000],
  ["TopMetal1", 2107.980, 1575.000], ["TopMetal1", 2107.980, 1675.000], ["TopMetal1", 2107.980, 1775.000], ["TopMetal1", 2107.980, 1875.000],
  ["TopMetal1", 2183.580, 75.000], ["TopMetal1", 2183.580, 175.000], ["TopMetal1", 2183.580, 275.000], ["TopMetal1", 2183.580, 375.000],
  ["TopMetal1", 2183.580, 475.000], ["TopMetal1", 2183.580, 575.000], ["TopMetal1", 2183.580, 675.000], ["TopMetal1", 2183.580, 775.000],
  ["TopMetal1", 2183.580, 875.000], ["TopMetal1", 2183.580, 975.000], ["TopMetal1", 2183.580, 1075.000], ["TopMetal1", 2183.580, 1175.000],
  ["TopMetal1", 2183.580, 1275.000], ["TopMetal1", 2183.580, 1375.000], ["TopMetal1", 2183.580, 1475.000], ["TopMetal1", 2183.580, 1575.000],
  ["TopMetal1", 2183.580, 1675.000], ["TopMetal1", 2183.580, 1775.000], ["TopMetal1", 2183.580, 1875.000], ["TopMetal1", 2259.180, 75.000],
  ["TopMetal1", 2259.180, 175.000], ["TopMetal1", 2259.180, 275.000], ["TopMetal1", 2259.180, 375.000], ["TopMetal1", 2259.180, 475.000],
  ["TopMetal1", 2259.180, 575.000], ["TopMetal1", 2259.180, 675.000], ["TopMetal1", 2259.180, 775.000], ["TopMetal1", 2259.180, 875.000],
  ["TopMetal1", 2259.180, 975.000], ["TopMetal1", 2259.180, 1075.000], ["TopMetal1", 2259.180, 1175.000], ["TopMetal1", 2259.180, 1275.000],
  ["TopMetal1", 2259.180, 1375.000], ["TopMetal1", 2259.180, 1475.000], ["TopMetal1", 2259.180, 1575.000], ["TopMetal1", 2259.180, 1675.000],
  ["TopMetal1", 2259.180, 1775.000], ["TopMetal1", 2259.180, 1875.000], ["TopMetal1", 2334.780, 75.000], ["TopMetal1", 2334.780, 175.000],
  ["TopMetal1", 2334.780, 275.000], ["TopMetal1", 2334.780, 375.000], ["TopMetal1", 2334.780, 475.000], ["TopMetal1", 2334.780, 575.000],
  ["TopMetal1", 2334.780, 675.000], ["TopMetal1", 2334.780, 775.000], ["TopMetal1", 2334.780, 875.000], ["TopMetal1", 2334.780, 975.000],
  ["TopMetal1", 2334.780, 1075.000], ["TopMetal1", 2334.780, 1175.000], ["TopMetal1", 2334.780, 1275.000], ["TopMetal1", 2334.780, 1375.000],
  ["TopMetal1", 2334.780, 1475.000], ["TopMetal1", 2334.780, 1575.000], ["TopMetal1", 2334.780, 1675.000], ["TopMetal1", 2334.780, 1775.000],
  ["TopMetal1", 2334.780, 1875.000], ["TopMetal1", 2410.380, 75.000], ["TopMetal1", 2410.380, 175.000], ["TopMetal1", 2410.380, 275.000],
  ["TopMetal1", 2410.380, 375.000], ["TopMetal1", 2410.380, 475.000], ["TopMetal1", 2410.380, 575.000], ["TopMetal1", 2410.380, 675.000],
  ["TopMetal1", 2410.380, 775.000], ["TopMetal1", 2410.380, 875.000], ["TopMetal1", 2410.380, 975.000], ["TopMetal1", 2410.380, 1075.000],
  ["TopMetal1", 2410.380, 1175.000], ["TopMetal1", 2410.380, 1275.000], ["TopMetal1", 2410.380, 1375.000], ["TopMetal1", 2410.380, 1475.000],
  ["TopMetal1", 2410.380, 1575.000], ["TopMetal1", 2410.380, 1675.000], ["TopMetal1", 2410.380, 1775.000], ["TopMetal1", 2410.380, 1875.000],
]
