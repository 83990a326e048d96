// Behavioural model of the 256 x 256 data macro
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];

  // Test hook, off unless the run gives +sram_fault. A row whose micro-op 0 equals the marker is
  // stored with bit 0 flipped. One whose micro-op 0 starts with the slot marker is stored with the
  // bit that micro-op 0 names in bits 7:0 (slot in 7:6, bit in 5:0) flipped, so a lookup fails the
  // micro-op parity check when that slot is below the line's count.
  localparam logic [63:0] FAULT_MARKER = 64'hFA17_0B0E_FA17_0B0E;
  localparam logic [47:0] FAULT_SLOT_MARKER = 48'hFA17_0B0E_5107;
  bit fault_hook;
  initial fault_hook = $test$plusargs("sram_fault");

  function automatic logic [255:0] with_fault(input logic [255:0] row);
    with_fault = row;
    if (row[63:0] == FAULT_MARKER)
      with_fault[0] = !row[0];
    else if (row[63:16] == FAULT_SLOT_MARKER)
      with_fault[row[7:0]] = !row[row[7:0]];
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
