// Two flop stages of the L2 instruction fill bus, passed through unchanged
module uoc_fill_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fill_in_valid,
  input  logic [511:0] fill_in_data,
  input  logic [47:0]  fill_in_addr,
  input  logic [63:0]  fill_in_ecc,

  output logic         fill_out_valid,
  output logic [511:0] fill_out_data,
  output logic [47:0]  fill_out_addr,
  output logic [63:0]  fill_out_ecc
);

  localparam int PAYLOAD_W = 512 + 48 + 64;

  logic first_valid;
  logic [PAYLOAD_W-1:0] first_payload;
  logic [PAYLOAD_W-1:0] second_payload;
  logic first_clk;
  logic second_clk;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      fill_out_valid <= 1'b0;
    end else begin
      first_valid <= fill_in_valid;
      fill_out_valid <= first_valid;
    end
  end

  // Stage 1, south half
  uoc_clock_gate first_gate (
    .clk         (clk),
    .enable      (fill_in_valid),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_payload <= {fill_in_ecc, fill_in_addr, fill_in_data};
  end

  // Stage 2, north half
  // Stage 2 loads only outside reset, because its valid bit clears in reset and the fields
  // must keep their last valid value while it is low.
  uoc_clock_gate second_gate (
    .clk         (clk),
    .enable      (first_valid & rst_n),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // Stage 2 holds the complement. The kit's flops have only an inverted output, so each
  // stage then drives the next, and the ports, without an inverter on any of the 624 bits.
  always_ff @(posedge second_clk) begin
    second_payload <= ~first_payload;
  end

  assign {fill_out_ecc, fill_out_addr, fill_out_data} = ~second_payload;

endmodule
