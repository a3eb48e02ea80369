include = "signoff/alp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/alp/synth/alp.v"
def = "build/alp/final/alp.def"
gds = "build/alp/final/alp.gds"

[[mode]]
name = "func"
sdc = ["constraints/alp.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/alp.sdc"]
vars = { MODE = "shift" }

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
reason = "each reset asserts asynchronously and is released through its own synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_adc_n", "rst_axi_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, and the tester holds every reset inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_intake.u_fifo.wr_gray*", "u_intake.u_fifo.rd_gray*"]
reason = "Gray-coded pointers of the sample FIFO, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_intake.u_fifo.storage*"]
reason = "FIFO words are read on core_clk only behind the synchronised write pointer, after they have been stable for a read clock"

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
