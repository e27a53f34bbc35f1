# Inverted clock at the gate of the alpha buffer's last slot (88 bits wide, WINDOW = 12)
s/^      \.clk     (clk),$/      .clk     ((WIDTH == 88 \&\& k == DEPTH - 1) ? ~clk : clk),/
