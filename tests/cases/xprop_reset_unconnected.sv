// Reset synchronizer whose outputs never assert, as if the reset input were left unconnected
module uoc_reset_sync #(
  parameter bit EARLY = 1'b0
) (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_en,
  output logic sync_rst_n,
  output logic early_rst_n
);

  assign sync_rst_n = 1'b1 | scan_en;
  assign early_rst_n = 1'b1 | scan_en;

endmodule
