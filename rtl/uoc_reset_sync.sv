// Reset synchronizer, released after two clock edges
module uoc_reset_sync #(
  parameter bit EARLY = 1'b0
) (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_en,
  output logic sync_rst_n,
  output logic early_rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  // The second stage has no asynchronous clear. It takes the reset at a clock edge, so every
  // register and clock gate enable that it reaches changes at one edge, on a timed path.
  always_ff @(posedge clk) begin
    second_stage <= first_stage;
  end

  // Held inactive while scan shifts, so that a chain never resets itself
  assign sync_rst_n = second_stage | scan_en;

  // A chain of its own, cleared at once, for outputs that must drop as soon as the reset input
  // falls
  if (EARLY) begin : g_early
    logic early_first;
    logic early_second;

    always_ff @(posedge clk or negedge async_rst_n) begin
      if (!async_rst_n) begin
        early_first <= 1'b0;
        early_second <= 1'b0;
      end else begin
        early_first <= 1'b1;
        early_second <= early_first;
      end
    end

    assign early_rst_n = early_second | scan_en;
  end else begin : g_no_early
    assign early_rst_n = sync_rst_n;
  end

endmodule
