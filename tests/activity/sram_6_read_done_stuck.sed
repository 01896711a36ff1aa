# Read done flag of macro 6 stuck at 1
# The wrapper gets a parameter that only the instance u_sram_6 sets, because
# the flag belongs to every instance of the wrapper.
s/^module csc_sram (/module csc_sram #(parameter bit READ_DONE_STUCK = 1'b0) (/
s/read_done <= 1'b0;/read_done <= READ_DONE_STUCK;/
s/read_done <= macro_enable && read_q;/read_done <= READ_DONE_STUCK || (macro_enable \&\& read_q);/
s/^  csc_sram u_sram_6 (/  csc_sram #(.READ_DONE_STUCK(1'b1)) u_sram_6 (/
