// Event counters, 32 bits each, wrapping, cleared by core reset
module uoc_counters
  import uoc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 counter_enable,

  input  logic [2*THREADS-1:0] granted_lines,
  input  logic [1:0]           delivered_lines,
  input  logic [1:0]           tag_miss_event,
  input  logic [1:0]           parity_miss_event,
  input  logic                 bank_conflict_event,
  input  logic                 build_written,
  input  logic [2:0]           uops_to_rename,

  output logic [8*32-1:0]      counters
);

  localparam int COUNTERS = 8;

  // Events are registered first to keep the adders off the pipeline's own paths
  logic [2:0] granted_total;
  logic       cycle_event;
  logic [2:0] granted_event;
  logic [1:0] delivered_event;
  logic [1:0] tag_event;
  logic [1:0] parity_event;
  logic       conflict_event;
  logic       build_event;
  logic [2:0] rename_event;

  always_comb begin
    granted_total = 3'd0;
    for (int thread = 0; thread < THREADS; thread++) begin
      granted_total = granted_total + 3'(granted_lines[2*thread +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !counter_enable) begin
      cycle_event <= 1'b0;
      granted_event <= 3'd0;
      delivered_event <= 2'd0;
      tag_event <= 2'd0;
      parity_event <= 2'd0;
      conflict_event <= 1'b0;
      build_event <= 1'b0;
      rename_event <= 3'd0;
    end else begin
      cycle_event <= 1'b1;
      granted_event <= granted_total;
      delivered_event <= delivered_lines;
      tag_event <= tag_miss_event;
      parity_event <= parity_miss_event;
      conflict_event <= bank_conflict_event;
      build_event <= build_written;
      rename_event <= uops_to_rename;
    end
  end

  // Counters
  logic [2:0] increment [COUNTERS];

  assign increment[0] = 3'(cycle_event);
  assign increment[1] = granted_event;
  assign increment[2] = 3'(delivered_event);
  assign increment[3] = 3'(tag_event);
  assign increment[4] = 3'(parity_event);
  assign increment[5] = 3'(conflict_event);
  assign increment[6] = 3'(build_event);
  assign increment[7] = rename_event;

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_n) begin
        counters[32*index +: 32] <= 32'd0;
      end else begin
        counters[32*index +: 32] <= counters[32*index +: 32] + 32'(increment[index]);
      end
    end
  end

endmodule
