# dr_valid reset to 1: seen at the drain's port in the first cycle of reset
0,/^      dr_valid <= 1'b0;$/s//      dr_valid <= 1'b1;/
