// Frame size tables shared by the frame-handling units
package plaice_frames_pkg;

  // reorder buffer granules, 18 words each (words 0 to 503)
  localparam int GRANULES = 28;
  localparam logic [4:0] GRANULE_LAST_WORD = 5'd17;

  // Frame-table entries, one for each granule since every frame takes at least one
  localparam int ENTRIES = GRANULES;

  // Size index of a length in bytes, bit 4 set for an illegal length
  function automatic logic [4:0] size_of_length(input logic [7:0] length);
    case (length)
      8'd12:   return 5'd0;
      8'd16:   return 5'd1;
      8'd53:   return 5'd2;
      8'd55:   return 5'd3;
      8'd57:   return 5'd4;
      8'd106:  return 5'd5;
      8'd108:  return 5'd6;
      8'd110:  return 5'd7;
      8'd188:  return 5'd8;
      8'd212:  return 5'd9;
      8'd214:  return 5'd10;
      8'd216:  return 5'd11;
      default: return 5'd16;
    endcase
  endfunction

  function automatic logic [7:0] length_of_size(input logic [3:0] size);
    case (size)
      4'd0:    return 8'd12;
      4'd1:    return 8'd16;
      4'd2:    return 8'd53;
      4'd3:    return 8'd55;
      4'd4:    return 8'd57;
      4'd5:    return 8'd106;
      4'd6:    return 8'd108;
      4'd7:    return 8'd110;
      4'd8:    return 8'd188;
      4'd9:    return 8'd212;
      4'd10:   return 8'd214;
      default: return 8'd216;
    endcase
  endfunction

  // Ingress and load words, 2 x L
  function automatic logic [8:0] words_of_size(input logic [3:0] size);
    return {length_of_size(size), 1'b0};
  endfunction

  // Payload words, ceil(L / 4)
  function automatic logic [5:0] payload_of_size(input logic [3:0] size);
    case (size)
      4'd0:    return 6'd3;
      4'd1:    return 6'd4;
      4'd2:    return 6'd14;
      4'd3:    return 6'd14;
      4'd4:    return 6'd15;
      4'd5:    return 6'd27;
      4'd6:    return 6'd27;
      4'd7:    return 6'd28;
      4'd8:    return 6'd47;
      4'd9:    return 6'd53;
      default: return 6'd54;
    endcase
  endfunction

  // Reorder granules of 18 words, ceil(ceil(L / 4) / 18)
  function automatic logic [1:0] granules_of_size(input logic [3:0] size);
    case (size)
      4'd5, 4'd6, 4'd7:          return 2'd2;
      4'd8, 4'd9, 4'd10, 4'd11: return 2'd3;
      default:                   return 2'd1;
    endcase
  endfunction

  // Decode work N + 20, in units of 16 cycles
  function automatic logic [11:0] work_of_size(input logic [3:0] size);
    return {2'b00, length_of_size(size), 2'b00} + 12'd20;
  endfunction

endpackage
