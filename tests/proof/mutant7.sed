# index_valid without its reset, as a flop of its own
/^      index_valid <= 1'b0;$/d
/^      index_valid <= scale_valid;$/d
/^  logic index_clk;$/a\
\
  always_ff @(posedge clk) begin\
    index_valid <= scale_valid;\
  end
