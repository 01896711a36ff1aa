# STERNA-CSC sign-off settings shared by both speed grades, the base layout and its ECOs

# The shift mode drives both clock ports from the one tester clock
related_clocks = [["clk", "pclk"]]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Modes and the longest bound stand in each speed grade's settings.

[[timing.clock]]
name = "pclk"
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "patch_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Crossings between clk and pclk
# The shift mode times both clocks as the one tester clock, so these are functional only.
[[crossing]]
modes = ["func"]
scheme = "qualified"
from = ["u_apb_regs.shadow_*"]
reason = "shadow registers, copied into the active registers only while the synchronized apply request is high, and refused to software until the handshake ends"

[[crossing]]
modes = ["func"]
scheme = "synchroniser"
from = ["u_apb_regs.apply_request"]
reason = "apply request, a four-phase handshake"

[[crossing]]
modes = ["func"]
scheme = "synchroniser"
from = ["u_core_regs.apply_acknowledge"]
reason = "apply acknowledge, a four-phase handshake"

[[crossing]]
modes = ["func"]
scheme = "synchroniser"
from = ["u_core_regs.configured"]
reason = "configured bit, a level"

[[crossing]]
modes = ["func"]
scheme = "synchroniser"
from = ["u_core_regs.core_active"]
reason = "core-in-reset indication, a level that the core reset clears"

[[crossing]]
modes = ["func"]
scheme = "synchroniser"
from = ["u_core_regs.*gray_q*"]
reason = "patch, tile and framing error counts in Gray code, one bit changing per event"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously, released through a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, so the ports drive every reset pin, and the tester changes them only with the clocks stopped"

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched by placement after synthesis, and the RTL declares the scan ports with scan_out tied low"

# Macro pins with a Liberty limit that no cell meets
[[timing.macro_pin]]
name = ["u_sram_*.u_macro/A_DOUT*"]
reason = "the kit's own macro Liberty gives A_DOUT a max_capacitance of 0.064 pF, the limit that the constraints set; the copy in OpenROAD-flow-scripts' IHP platform, which the flow and sign-off read, gives 6.4e-14 pF"

# Inputs that the function does not read
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "APB addresses are word aligned, so the two low address bits are ignored, and no register is wider than 16 bits"

# Activity for power: the sustained window of the full-load run
[power]
workload = "test=workload"
from_ns = "window_from_ns"
to_ns = "window_to_ns"
