// Two-entry buffer for decoded lines from the build port.
// Entry 0 is always the oldest build and feeds the selector directly from flops. A thread
// invalidate drops that thread's entries, and the head is hidden in the cycle it is dropped
// so the selector can never grant it.
module uoc_build_buffer
  import uoc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 early_rst_n,

  input  logic                 bld_valid,
  input  logic [1:0]           bld_thread,
  input  logic [ADDR_W-1:0]    bld_addr,
  input  logic [2:0]           bld_count,
  input  logic [LINE_BITS-1:0] bld_uops,
  output logic                 bld_ready,

  input  logic                 pop,
  input  logic                 cancel_valid,
  input  logic [1:0]           cancel_thread,

  output logic                 head_valid,
  output logic [1:0]           head_thread,
  output logic [ADDR_W-1:0]    head_line,
  output logic [2:0]           head_count,
  output logic [LINE_BITS-1:0] head_uops
);

  logic [BUILD_DEPTH-1:0] valid;
  logic [1:0]             thread [BUILD_DEPTH];
  logic [ADDR_W-1:0]      line [BUILD_DEPTH];
  logic [2:0]             uop_count [BUILD_DEPTH];
  logic [LINE_BITS-1:0]   uops [BUILD_DEPTH];
  logic                   room;

  logic push;
  logic keep_first;
  logic keep_second;

  assign push = bld_valid & bld_ready;

  // Entries that stay
  assign keep_first = head_valid & !pop;
  assign keep_second = valid[1] & !(cancel_valid & (cancel_thread == thread[1]));

  assign head_valid = valid[0] & !(cancel_valid & (cancel_thread == thread[0]));
  assign head_thread = thread[0];
  assign head_line = line[0];
  assign head_count = uop_count[0];
  assign head_uops = uops[0];

  // Compact toward entry 0
  logic [BUILD_DEPTH-1:0] valid_next;
  logic                   first_from_second;
  logic                   first_from_port;
  logic                   second_from_port;

  always_comb begin
    first_from_second = !keep_first & keep_second;
    first_from_port = !keep_first & !keep_second & push;
    second_from_port = keep_first ^ keep_second;
    valid_next[0] = keep_first | keep_second | push;
    valid_next[1] = (keep_first & keep_second) | ((keep_first | keep_second) & push);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      room <= 1'b0;
    end else begin
      valid <= valid_next;
      room <= !(&valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (first_from_second) begin
      thread[0] <= thread[1];
      line[0] <= line[1];
      uop_count[0] <= uop_count[1];
      uops[0] <= uops[1];
    end else if (first_from_port) begin
      thread[0] <= bld_thread;
      line[0] <= bld_addr;
      uop_count[0] <= bld_count;
      uops[0] <= bld_uops;
    end
  end

  always_ff @(posedge clk) begin
    if (second_from_port && push) begin
      thread[1] <= bld_thread;
      line[1] <= bld_addr;
      uop_count[1] <= bld_count;
      uops[1] <= bld_uops;
    end
  end

  // Ready is low as soon as the reset input falls, ahead of its flop.
  assign bld_ready = room & rst_n & early_rst_n;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(keep_first && keep_second && push))
    else $error("build accepted into a full buffer");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !pop || head_valid)
    else $error("build popped from an empty buffer");

endmodule
