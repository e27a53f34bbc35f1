# Two repair rounds before the SRAM pin buffers. On run G10 the third changed 9 cells, and the final
# rounds repeat its repairs.
set eco_repair_rounds 2

# A driver within 10% of its capacitance limit on the extracted wires of a final round gets a buffer beside it
set capacitance_buffer sg13g2_buf_4
