// Per-thread lookup request buffer, the start addresses of four lines in arrival order.
// The entries form a ring with a read and a write pointer. The selector's grant count arrives
// late in the cycle, so it only moves the read pointer and never steers the entry flops. A
// flush empties the buffer but keeps a request accepted in the same cycle, while a squash
// empties it entirely.
module uoc_request_buffer
  import uoc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              early_rst_n,

  input  logic              push,
  input  logic [ADDR_W-1:0] push_line,
  input  logic              clear_flush,
  input  logic              clear_squash,
  input  logic [1:0]        pop_count,
  input  logic              halt,

  output logic              ready,
  output logic [2:0]        count,
  output logic [ADDR_W-1:0] head_line,
  output logic [ADDR_W-1:0] second_line
);

  logic [ADDR_W-1:0] entry [BUFFER_DEPTH];
  logic [1:0]        read_pointer;
  logic [1:0]        write_pointer;
  logic              room;

  logic [1:0] read_pointer_next;
  logic [1:0] write_pointer_next;
  logic [2:0] count_next;

  // Pointers and count
  assign write_pointer_next = write_pointer + {1'b0, push};

  always_comb begin
    if (clear_squash) begin
      read_pointer_next = write_pointer_next;
      count_next = 3'd0;
    end else if (clear_flush) begin
      read_pointer_next = write_pointer;
      count_next = {2'b0, push};
    end else begin
      read_pointer_next = read_pointer + pop_count;
      count_next = count - {1'b0, pop_count} + {2'b0, push};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
      room <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      write_pointer <= write_pointer_next;
      count <= count_next;
      room <= count_next < 3'(BUFFER_DEPTH);
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_line;
    end
  end

  assign head_line = entry[read_pointer];
  assign second_line = entry[read_pointer + 2'd1];

  // The ready flop only tracks room. Halt and both copies of the core reset are applied after it,
  // so ready falls in the cycle the miss is reported and as soon as the reset input falls.
  assign ready = room & !halt & rst_n & early_rst_n;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !push || (count < 3'(BUFFER_DEPTH)))
    else $error("request pushed into a full buffer");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) {1'b0, pop_count} <= count)
    else $error("more lines granted than the buffer holds");

endmodule
