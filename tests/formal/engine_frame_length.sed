# frame_length without its reset: a flop loaded on each grant
/^      frame_length <= '0;$/d
/^        frame_length <= ld_length;$/d
/^  \/\/ Load$/i\
  always_ff @(posedge core_clk) begin\
    if (grant) begin\
      frame_length <= ld_length;\
    end\
  end\

