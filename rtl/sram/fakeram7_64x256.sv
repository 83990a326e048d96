// Behavioural model of the 64 x 256 tag macro
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  // Test hook, off unless the run gives +sram_fault. An entry whose tag equals the marker is
  // stored with a wrong parity bit 42, so a lookup that matches it fails the tag parity check.
  // An entry whose tag has the marker's bits 34:8 and bit 7 set is stored with entry bit [5:0] of
  // its tag forced to tag bit 6, which corrupts a count or offset bit. Bits are forced rather
  // than flipped because every build rewrites the other entries of the row as read.
  localparam logic [34:0] FAULT_TAG = 35'h5_FA17_0B0E;
  bit fault_hook;
  initial fault_hook = $test$plusargs("sram_fault");

  function automatic logic [255:0] with_fault(input logic [255:0] row);
    with_fault = row;
    for (int w = 0; w < 4; w++)
      if (row[64*w +: 35] == FAULT_TAG)
        with_fault[64*w + 42] = ~^{row[64*w + 43 +: 5], row[64*w +: 38]};
      else if (row[64*w + 8 +: 27] == FAULT_TAG[34:8] && row[64*w + 7])
        with_fault[64*w + int'(row[64*w +: 6])] = row[64*w + 6];
  endfunction

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= fault_hook ? with_fault(wd_in) : wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
