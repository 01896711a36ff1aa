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

# Mainline faults, planted in the derivative's own copies of the files
# A test read whose data never arrive
[[fault]]
patch = "tests/faults/mbist_en_stuck_ecc.patch"
fails = "bench:run/test=mbist"

# An ERROR_COUNT that wraps past 0xFFFF, read past it by the framing run
[[fault]]
patch = "tests/faults/error_count_wraps_ecc.patch"
fails = "bench:run/test=framing"

# The derivative's own bench
# Its runs count for coverage and mutants, but not at a release, where the
# release bench alone is judged.
[[extra_bench]]
top = "sterna_csc_ecc_tb"
files = ["tb/ecc/sterna_csc_ecc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=single_bits", "+test=double_bits", "+test=past_patch", "+test=arming", "+test=test_planes", "+test=saturation", "+test=core_reset", "+test=apb_reset", "+test=registers"]

# Faults of the code, one for each run of the own bench
# Sign-off's bench check runs the release bench alone, so each is run
# through make.
# A check-bit column match that stops at bit 5
[[fault]]
patch = "tests/faults/ecc_check_bit_6_missed.patch"
command = "make ecc-bench ECC_BENCH_RUN_LIST=single_bits"
says = "BENCH FAIL single_bits tile 108, request 264, pixel 415,191: result 000000000"

# An ECC_FIRST range row taken with the bank's beam parity
[[fault]]
patch = "tests/faults/ecc_first_row_bit.patch"
command = "make ecc-bench ECC_BENCH_RUN_LIST=double_bits"
says = "BENCH FAIL double_bits tile 0, probe 2 (buffer 0): 0x090 reads 8001b41d, 8001b31d expected"

# A past-the-last-cell test on the beam parity
[[fault]]
patch = "tests/faults/ecc_past_range_parity.patch"
command = "make ecc-bench ECC_BENCH_RUN_LIST=past_patch"
says = "BENCH FAIL past_patch tile 3, request 2, pixel 186,1438: result 000000000"

# Arm and positions taken at every beat instead of at the descriptor
[[fault]]
patch = "tests/faults/ecc_arm_per_beat.patch"
command = "make ecc-bench ECC_BENCH_RUN_LIST=arming"
says = "BENCH FAIL arming tile 0 (buffer 0, ECC_INJECT 00000000): 0x088 reads 000000e3, 00000000 expected"

# A test encoder fed with mbist_din a cycle early
[[fault]]
patch = "tests/faults/ecc_test_check_early.patch"
command = "make ecc-bench ECC_BENCH_RUN_LIST=test_planes"
says = "plane 1 read of check bits and zeros above them, macro 0, address 0"

# Sticky bits set only below saturation
[[fault]]
patch = "tests/faults/ecc_sticky_below_saturation.patch"
command = "make ecc-bench ECC_BENCH_RUN_LIST=saturation"
says = "BENCH FAIL saturation tile 64 (buffer 0, ECC_INJECT 80002107): 0x084 reads 00000000, 00000002 expected"

# An arm synchronizer that rst_n clears
[[fault]]
patch = "tests/faults/ecc_arm_sync_reset.patch"
command = "make ecc-bench ECC_BENCH_RUN_LIST=core_reset"
says = "BENCH FAIL core_reset tile 3, request 264, pixel 415,191: result 033eb64af"

# A release request that presetn leaves low
[[fault]]
patch = "tests/faults/ecc_release_no_restart.patch"
command = "make ecc-bench ECC_BENCH_RUN_LIST=apb_reset"
says = "BENCH FAIL after presetn: 0x090 reads 80000077, 00000000 expected"

# The group decoded over 0x080 to 0x09C
[[fault]]
patch = "tests/faults/ecc_group_block_decode.patch"
command = "make ecc-bench ECC_BENCH_RUN_LIST=registers"
says = "BENCH FAIL unmapped offset: read of 0x098 ends with apb_slverr 0, apb_rdata 00000000, refused expected"
