patience = 4

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# PORT BUDGETS AND ELECTRICAL
# Scan ports get a quarter of their clock's period in every mode. In shift
# the tester owns every port and each gets a quarter of the 40 ns period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = ["cur_*", "ref_*", "wb_*", "rgb_*", "axi_*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

# Clock ports are driven by the largest mid-size buffer of the kit.
[[timing.port]]
name = ["clk", "aclk"]
driver = "sg13g2_buf_8"

# Each output sees the input buffer of the DMA or display pipeline beside the
# block (sg13g2_buf_4, 3.5 fF) and about 35 um of channel wire at 0.18 fF/um.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage rana_sync of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, so that the tester drives every reset pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.u_regs.commit_req_reg", "u_cfg.u_core.commit_ack_reg", "u_cfg.u_core.status_req_reg", "u_cfg.u_regs.status_ack_reg"]
reason = "four-phase request and acknowledge of the commit and status handshakes, each into a two-stage rana_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.u_core.core_alive_reg", "u_cfg.u_regs.axi_alive_reg"]
reason = "core-alive and AXI-alive levels, each into a two-stage rana_sync in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.u_regs.hold_*", "u_cfg.u_core.status_idle_hold_reg", "u_cfg.u_core.status_count_hold*"]
reason = "settings and status words stay stable through their handshake, and the capture follows the request synchroniser"

# ALLOWED STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every register access completes, so both responses are always OKAY"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "registers are whole 32-bit words, so the byte offset is ignored, and every access is allowed whatever its protection"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped before the power grid and chains stitched after global placement; the RTL ties scan_out low"
