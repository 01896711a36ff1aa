# STERNA-CSC sign-off configuration of the SECDED derivative
# The 133 MHz grade's function, ports and constraints with a line store of
# 256x64 macros that carry a (55,48) code, built from the mainline RTL and
# the derivative's own files in rtl/ecc in its own folder, build/ecc
# (make GRADE=ecc).
include = ["signoff/sterna_csc_ecc.limits.toml", "signoff/sterna_csc_common.toml", "signoff/sterna_csc_133.toml"]
design = "design_ecc.json"
patience = 3

[files]
synth = "build/ecc/synth/sterna_csc.v"
def = "build/ecc/flow/final/sterna_csc.def"
gds = "build/ecc/flow/final/sterna_csc.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Inputs that the function does not read
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]"]
reason = "APB addresses are word aligned, so the two low address bits are ignored, and no register field lies in bits 30:16"

# Crossings of the error correction registers
[[crossing]]
modes = ["func"]
scheme = "synchroniser"
from = ["u_apb_regs.ecc_plane"]
reason = "SRAM test plane, a level that software changes only while mbist_en is low"

[[crossing]]
modes = ["func"]
scheme = "synchroniser"
from = ["u_apb_regs.inject_arm"]
reason = "injection arm, a level that the patch writer takes at a descriptor"

[[crossing]]
modes = ["func"]
scheme = "qualified"
from = ["u_apb_regs.inject_position_*"]
reason = "injection positions, which change only two pclk periods or more after the arm fell (make ecc-crossing-proof), and which the writer takes only with the synchronized arm high"

[[crossing]]
modes = ["func"]
scheme = "synchroniser"
from = ["u_apb_regs.first_release"]
reason = "release request of the first-error capture, a four-phase handshake"

[[crossing]]
modes = ["func"]
scheme = "synchroniser"
from = ["u_core_regs.first_full"]
reason = "full flag of the first-error capture, a four-phase handshake"

[[crossing]]
modes = ["func"]
scheme = "qualified"
from = ["u_core_regs.first_macro*", "u_core_regs.first_address*", "u_core_regs.first_syndrome*"]
reason = "first-error capture, static while its full flag is high (make ecc-crossing-proof), and copied by the register side only after the synchronized flag rises"

# Mainline faults, planted where this configuration reads the mainline's files
# index_valid without its reset (mutant 7), shown by a core reset in scan mode
[[fault]]
patch = "tests/faults/index_valid_no_reset.patch"
fails = "bench:run/test=core_reset,seed=5"
