# STERNA-CSC sign-off settings shared by every layout

# The shift mode drives both clock ports from the one tester clock
related_clocks = [["clk", "pclk"]]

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

# Activity for power: the sustained window of the full-load run
[power]
workload = "test=workload"
from_ns = "window_from_ns"
to_ns = "window_to_ns"
