// Sizes and address helpers shared by the micro-op cache
package uoc_pkg;

  localparam int THREADS = 4;
  localparam int BANKS = 4;
  localparam int WAYS = 4;
  localparam int SETS = 64;
  localparam int SET_W = 6;
  localparam int LINE_W = 43;
  localparam int TAG_W = 35;
  localparam int UOP_W = 64;
  localparam int LINE_UOPS = 4;
  localparam int LINE_BITS = 256;
  localparam int EPOCH_W = 3;
  localparam int RENAME_WIDTH = 6;
  localparam int BUFFER_DEPTH = 4;
  localparam int BUILD_DEPTH = 2;

  // Line address split
  function automatic logic [1:0] line_bank(input logic [LINE_W-1:0] line);
    return line[1:0];
  endfunction

  function automatic logic [SET_W-1:0] line_set(input logic [LINE_W-1:0] line);
    return line[7:2];
  endfunction

  function automatic logic [TAG_W-1:0] line_tag(input logic [LINE_W-1:0] line);
    return line[42:8];
  endfunction

  // Even parity of a micro-op
  function automatic logic uop_parity(input logic [UOP_W-1:0] uop);
    return ^uop;
  endfunction

endpackage
