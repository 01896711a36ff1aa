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
fails = "bench:run/test=core_reset,seed=5,ecc=core_reset"

# Mainline faults, planted in the derivative's own copies of the files
# A test read whose data never arrive
[[fault]]
patch = "tests/faults/mbist_en_stuck_ecc.patch"
fails = "bench:run/test=mbist,ecc=test_planes"

# An ERROR_COUNT that wraps past 0xFFFF, read past it by the framing run
[[fault]]
patch = "tests/faults/error_count_wraps_ecc.patch"
fails = "bench:run/test=framing,ecc=past_patch"

# The release bench of the mainline
# It keeps passing on the derivative's RTL and netlist. Its runs count for
# coverage and mutants, but not at a release, where the derivative's bench
# alone is judged.
[[extra_bench]]
top = "sterna_csc_tb"
files = ["tb/sterna_csc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=partial", "+test=idle", "+test=edges", "+test=velocity +seed=3", "+test=framing", "+test=framing_beats", "+test=core_reset +seed=5", "+test=apb_reset +seed=7", "+test=both_resets +seed=11", "+test=mbist", "+test=registers"]

# Faults of the code, each caught by the code run of the named bench run
# A check-bit column match that stops at bit 5
[[fault]]
patch = "tests/faults/ecc_check_bit_6_missed.patch"
fails = "bench:run/test=edges,ecc=single_bits"

# An ECC_FIRST range row taken with the bank's beam parity
[[fault]]
patch = "tests/faults/ecc_first_row_bit.patch"
fails = "bench:run/test=velocity,seed=3,ecc=double_bits"

# A past-the-last-cell test on the beam parity
[[fault]]
patch = "tests/faults/ecc_past_range_parity.patch"
fails = "bench:run/test=framing,ecc=past_patch"

# Arm and positions taken at every beat instead of at the descriptor
[[fault]]
patch = "tests/faults/ecc_arm_per_beat.patch"
fails = "bench:run/test=framing_beats,ecc=arming"

# A test encoder fed with mbist_din a cycle early
[[fault]]
patch = "tests/faults/ecc_test_check_early.patch"
fails = "bench:run/test=mbist,ecc=test_planes"

# Sticky bits set only below saturation
[[fault]]
patch = "tests/faults/ecc_sticky_below_saturation.patch"
fails = "bench:run/test=both_resets,seed=11,ecc=saturation"

# An arm synchronizer that rst_n clears
[[fault]]
patch = "tests/faults/ecc_arm_sync_reset.patch"
fails = "bench:run/test=core_reset,seed=5,ecc=core_reset"

# A release request that presetn leaves low
[[fault]]
patch = "tests/faults/ecc_release_no_restart.patch"
fails = "bench:run/test=apb_reset,seed=7,ecc=apb_reset"

# The group decoded over 0x080 to 0x09C
[[fault]]
patch = "tests/faults/ecc_group_block_decode.patch"
fails = "bench:run/test=registers,ecc=registers"
