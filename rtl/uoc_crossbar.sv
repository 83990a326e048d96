// Bank-to-port crossbar, a 2:1 mux per bank pair and port and then one per port between pairs
module uoc_crossbar
  import uoc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [BANKS-1:0]              x_valid,
  input  logic [2*BANKS-1:0]            x_thread,
  input  logic [EPOCH_W*BANKS-1:0]      x_epoch,
  input  logic [BANKS-1:0]              x_port,
  input  logic [ADDR_W*BANKS-1:0]       x_line,
  input  logic [BANKS-1:0]              x_hit,
  input  logic [2*BANKS-1:0]            x_way,
  input  logic [3*BANKS-1:0]            x_count,
  input  logic [BANKS-1:0]              x_tag_parity_ok,
  input  logic [BANKS-1:0]              x_uop_parity_ok,
  input  logic [LINE_BITS*BANKS-1:0]    x_data,

  output logic [1:0]                    xbar_valid,
  output logic [3:0]                    xbar_thread,
  output logic [2*EPOCH_W-1:0]          xbar_epoch,
  output logic [2*ADDR_W-1:0]           xbar_line,
  output logic [1:0]                    xbar_hit,
  output logic [3:0]                    xbar_bank,
  output logic [3:0]                    xbar_way,
  output logic [5:0]                    xbar_count,
  output logic [1:0]                    xbar_tag_parity_ok,
  output logic [1:0]                    xbar_uop_parity_ok,
  output logic [2*LINE_BITS-1:0]        xbar_data
);

  localparam int PORTS = 2;
  localparam int PAIRS = BANKS / 2;
  localparam int FIELDS_W = 2 + EPOCH_W + ADDR_W + 1 + 2 + 3 + 2 + LINE_BITS;

  // Everything a port carries, one bundle per bank
  logic [FIELDS_W-1:0] bank_fields [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      bank_fields[b] = {x_thread[2*b +: 2], x_epoch[EPOCH_W*b +: EPOCH_W], x_line[ADDR_W*b +: ADDR_W],
                        x_hit[b], x_way[2*b +: 2], x_count[3*b +: 3],
                        x_tag_parity_ok[b], x_uop_parity_ok[b], x_data[LINE_BITS*b +: LINE_BITS]};
  end

  // Which bank drives which port
  logic [PORTS-1:0] claim [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      for (int p = 0; p < PORTS; p++)
        claim[b][p] = x_valid[b] && x_port[b] == 1'(p);
  end

  // Pair level, in the pair channels
  logic [PORTS-1:0]    pair_valid [PAIRS];
  logic [PORTS-1:0]    pair_upper [PAIRS];
  logic [FIELDS_W-1:0] pair_fields [PAIRS][PORTS];

  always_comb begin
    for (int a = 0; a < PAIRS; a++) begin
      for (int p = 0; p < PORTS; p++) begin
        pair_valid[a][p] = claim[2*a][p] | claim[2*a+1][p];
        pair_upper[a][p] = claim[2*a+1][p];
        pair_fields[a][p] = claim[2*a+1][p] ? bank_fields[2*a+1] : bank_fields[2*a];
      end
    end
  end

  // Port level, in the east region
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic                from_second_pair;
      logic [FIELDS_W-1:0] fields;
      from_second_pair = pair_valid[1][p];
      fields = from_second_pair ? pair_fields[1][p] : pair_fields[0][p];
      xbar_valid[p] = pair_valid[0][p] | pair_valid[1][p];
      xbar_bank[2*p +: 2] = {from_second_pair, from_second_pair ? pair_upper[1][p] : pair_upper[0][p]};
      {xbar_thread[2*p +: 2], xbar_epoch[EPOCH_W*p +: EPOCH_W], xbar_line[ADDR_W*p +: ADDR_W],
       xbar_hit[p], xbar_way[2*p +: 2], xbar_count[3*p +: 3],
       xbar_tag_parity_ok[p], xbar_uop_parity_ok[p], xbar_data[LINE_BITS*p +: LINE_BITS]} = fields;
    end
  end

  // A port takes at most one bank
  logic [BANKS-1:0] port_claims [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++)
      for (int b = 0; b < BANKS; b++)
        port_claims[p][b] = claim[b][p];
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (port_claims[0] & (port_claims[0] - 1'b1)) == '0)
    else $error("two banks drive port 0");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (port_claims[1] & (port_claims[1] - 1'b1)) == '0)
    else $error("two banks drive port 1");

endmodule
