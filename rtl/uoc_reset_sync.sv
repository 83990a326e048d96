// Reset synchronizer: asynchronous assertion, release after two clock edges
module uoc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_en,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Held inactive while scan shifts, so that a chain never resets itself
  assign sync_rst_n = second_stage | scan_en;

endmodule
