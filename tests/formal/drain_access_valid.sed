# access_valid without its reset: a flop loaded with issue every cycle
/^      access_valid <= 1'b0;$/d
/^      access_valid <= issue;$/d
/^  assign completion_pending/i\
  always_ff @(posedge clk) begin\
    access_valid <= issue;\
  end\

