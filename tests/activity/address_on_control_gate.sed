# Address register loaded at every edge of the control gate
# It also loads in the cycle after an access, with an address that no
# access took.
s/^    if (enable_d) begin$/    if (1'b1) begin/
