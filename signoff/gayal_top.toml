# The bond pads come from the flow platform, beside the kit's cells and pads.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/gayal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gayal_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# CLOCKS IN SHIFT
# The forwarded transmit clock divides the 25 MHz shift clock by two.
[[timing.clock]]
name = ["tx_clk"]
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.2]

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The board drives every input pin with a 1 ns edge (the SDC's input
# transition), and every output pin carries 10 pF. Scan inputs feed only scan-enabled flop inputs,
# which case analysis holds off in functional mode.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["adc_sclk", "adc_cnv", "adc_cs_n", "adc_rst_n"]
modes = ["func"]
load_ff = 10000

# In shift mode the receive link keeps its budget and the scan pins get half
# of the 40 ns shift period; the ADC and transmit outputs are only bounded.
[[timing.port]]
name = ["scan_in*", "adc_data*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["rx_data*", "rx_valid"]
modes = ["shift"]
input_ns = [2.0, 17.0]

[[timing.port]]
name = ["scan_out*", "irq"]
modes = ["shift"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000

# The output pads' own Liberty limits (about 0.7 pF and 1.2 ns) lie below the
# board's 10 pF, though their delay tables reach 30 pF; the board load is
# held to the SDC and to the tables' range instead.
[[timing.macro_pin]]
name = ["u_pad_tx_*/pad", "u_pad_adc_*/pad", "u_pad_irq/pad", "u_pad_scan_out*/pad"]
reason = "output pads drive the board's 10 pF, above their Liberty's capacitance and transition limits"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset pin is released by one two-stage synchronizer per domain"

[[crossing]]
scheme = "synchroniser"
from = ["pps"]
reason = "an outside pin with no relation to any clock; two-stage synchronizer before the rise detector"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_rx.u_fifo.write_gray*", "u_host_rx.u_fifo.read_gray*"]
reason = "Gray-coded FIFO pointers between rx_clk and core_clk, one two-stage synchronizer per bit"

[[crossing]]
scheme = "qualified"
from = ["u_host_rx.u_fifo.store"]
to = ["u_host_rx.u_fifo.out_data"]
reason = "FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["u_regs.link_reset"]
reason = "the link reset register asserts the receive domain's reset at once; its release passes the receive reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_rx.u_capture.*valid*"]
reason = "the captured rx_valid level passes its own two-stage synchronizer for the attitude stamp"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into three chains after global placement"
