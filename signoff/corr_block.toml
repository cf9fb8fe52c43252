[[mode]]
name = "func"
sdc = ["constraints/corr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# PORT BUDGETS
# Every port is registered inside the partition. The top takes 60% of the
# period on each side, so corr's own share is 40% (4.285 ns of 7.142 ns).
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.1, 1.0]
driver = "sg13g2_buf_4"
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.1, 4.285]
output_ns = [0.0, 4.285]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 24.0]
output_ns = [0.0, 24.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "the datapath reset from the top is released by corr's own two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into three chains after global placement"
