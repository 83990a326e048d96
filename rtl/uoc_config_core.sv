// Core side of the configuration channel.
// The fabric inverts request_toggle with the payload already held stable. We see the
// change through a two-flop synchronizer, load our copy of CONTROL or the counter
// snapshot from the payload, and copy the request into our acknowledge toggle, which
// crosses back. The acknowledge holds while the core is in reset, so a request that is
// outstanding then is answered as soon as the core leaves reset. The fabric drops its
// toggle to zero with a CONTROL payload of the defaults while it sees the core in reset,
// so that answer loads 0x7F.
module uoc_config_core
  import uoc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 request_toggle,
  input  logic                 request_write,
  input  logic [2:0]           request_index,
  input  logic [6:0]           request_data,
  input  logic [8*32-1:0]      counters,

  output logic                 acknowledge_toggle,
  output logic [31:0]          snapshot,
  output logic                 core_in_reset,

  output logic [THREADS-1:0]   thread_enable,
  output logic                 miss_priority_enable,
  output logic                 parity_check_enable,
  output logic                 counter_enable
);

  localparam logic [6:0] CONTROL_DEFAULT = 7'h7F;

  logic request_sync;
  logic request_pending;
  logic [6:0] control;

  uoc_sync request_synchronizer (
    .clk      (clk),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  assign request_pending = request_sync ^ acknowledge_toggle;

  // The acknowledge is enabled by the reset rather than cleared by it. The reset changes at clock
  // edges only, so the acknowledge and the snapshot load at the same edge or neither does.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      acknowledge_toggle <= request_sync;
    end
  end

  // Core copy of CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= CONTROL_DEFAULT;
    end else if (request_pending && request_write) begin
      control <= request_data;
    end
  end

  // Counter snapshot, held until the next read
  always_ff @(posedge clk) begin
    if (rst_n && request_pending && !request_write) begin
      snapshot <= counters[32*request_index +: 32];
    end
  end

  assign core_in_reset = !rst_n;

  assign thread_enable = control[3:0];
  assign miss_priority_enable = control[4];
  assign parity_check_enable = control[5];
  assign counter_enable = control[6];

endmodule
