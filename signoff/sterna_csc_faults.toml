# Faults that the sign-off bench must catch, in every configuration built from rtl/ and tb/
# The base of release 1.3 keeps the sources of release 1.2 and does not read this file.

# A test read whose data never arrive
[[fault]]
patch = "tests/faults/mbist_en_stuck.patch"
fails = "bench:run/test=mbist"

# An ERROR_COUNT that wraps past 0xFFFF, read past it by the framing run
[[fault]]
patch = "tests/faults/error_count_wraps.patch"
fails = "bench:run/test=framing"

# index_valid without its reset (mutant 7), shown by a core reset in scan mode
[[fault]]
patch = "tests/faults/index_valid_no_reset.patch"
fails = "bench:run/test=core_reset,seed=5"
