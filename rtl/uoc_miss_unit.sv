// Miss decision for the two ports at X. A lookup misses on a tag miss or, with parity checking
// on, on a hit whose bank found bad parity in its tag entry or in a micro-op below the line's
// count. Port 0 is older than port 1, so a miss on port 0 squashes port 1 of the same thread.
// Hits load the port registers for Q and misses load the thread's miss output. A cycle later the
// banks update their replacement state for the hits and clear the lines whose micro-ops failed
// parity.
module uoc_miss_unit
  import uoc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [1:0]                    xbar_valid,
  input  logic [3:0]                    xbar_thread,
  input  logic [2*EPOCH_W-1:0]          xbar_epoch,
  input  logic [2*ADDR_W-1:0]           xbar_line,
  input  logic [1:0]                    xbar_hit,
  input  logic [3:0]                    xbar_bank,
  input  logic [3:0]                    xbar_way,
  input  logic [5:0]                    xbar_count,
  input  logic [1:0]                    xbar_tag_parity_ok,
  input  logic [1:0]                    xbar_uop_parity_ok,
  input  logic [2*LINE_BITS-1:0]        xbar_data,

  input  logic [THREADS-1:0]            kill,
  input  logic                          parity_check_enable,

  output logic [1:0]                    port_valid,
  output logic [3:0]                    port_thread,
  output logic [2*EPOCH_W-1:0]          port_epoch,
  output logic [5:0]                    port_count,
  output logic [2*LINE_BITS-1:0]        port_uops,

  output logic [THREADS-1:0]            lkp_miss_valid,
  output logic [ADDR_W*THREADS-1:0]     lkp_miss_addr,
  output logic [THREADS-1:0]            squash,

  output logic [BANKS-1:0]              parity_inv_valid,
  output logic [SET_W*BANKS-1:0]        parity_inv_set,
  output logic [2*BANKS-1:0]            parity_inv_way,

  output logic [THREADS-1:0]            miss_decided,
  output logic [BANKS-1:0]              plru_hit_valid,
  output logic [SET_W*BANKS-1:0]        plru_hit_set,
  output logic [2*BANKS-1:0]            plru_hit_way,

  output logic [1:0]                    tag_miss_event,
  output logic [1:0]                    parity_miss_event,
  output logic [1:0]                    delivered_lines
);

  localparam int PORTS = 2;

  // Per-port checks
  logic [PORTS-1:0] killed;
  logic [PORTS-1:0] tag_miss;
  logic [PORTS-1:0] uop_parity_bad;
  logic [PORTS-1:0] parity_bad;
  logic [PORTS-1:0] missing;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      killed[p] = kill[xbar_thread[2*p +: 2]];
      tag_miss[p] = !xbar_hit[p];
      uop_parity_bad[p] = parity_check_enable & xbar_hit[p] & !xbar_uop_parity_ok[p];
      parity_bad[p] = uop_parity_bad[p] | (parity_check_enable & xbar_hit[p] & !xbar_tag_parity_ok[p]);
      missing[p] = tag_miss[p] | parity_bad[p];
    end
  end

  // Oldest miss of a thread wins. The kill comes from an input late in the cycle, so it is
  // applied last. That is safe for the squash term because both ports of one thread share a kill.
  logic             second_squashed;
  logic [PORTS-1:0] decided;
  logic [PORTS-1:0] delivered;

  assign second_squashed = xbar_valid[0] & missing[0] & (xbar_thread[1:0] == xbar_thread[3:2]);
  assign decided[0] = xbar_valid[0] & missing[0] & !killed[0];
  assign decided[1] = xbar_valid[1] & missing[1] & !second_squashed & !killed[1];
  assign delivered[0] = xbar_valid[0] & !missing[0] & !killed[0];
  assign delivered[1] = xbar_valid[1] & !missing[1] & !second_squashed & !killed[1];

  always_comb begin
    for (int t = 0; t < THREADS; t++)
      miss_decided[t] = (decided[0] && xbar_thread[1:0] == 2'(t)) || (decided[1] && xbar_thread[3:2] == 2'(t));
  end

  // Port registers for Q
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= '0;
    else
      port_valid <= delivered;
  end

  always_ff @(posedge clk) begin
    port_thread <= xbar_thread;
    port_epoch <= xbar_epoch;
    port_count <= xbar_count;
    port_uops <= xbar_data;
  end

  // Miss outputs, whose register also squashes the thread's younger lookups
  always_ff @(posedge clk) begin
    if (!rst_n)
      lkp_miss_valid <= '0;
    else
      lkp_miss_valid <= miss_decided;
  end

  // A killed port 0 has killed port 1 of its thread too, so the choice of port needs no kill.
  always_ff @(posedge clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (miss_decided[t]) begin
        if (xbar_valid[0] && missing[0] && xbar_thread[1:0] == 2'(t))
          lkp_miss_addr[ADDR_W*t +: ADDR_W] <= xbar_line[ADDR_W-1:0];
        else
          lkp_miss_addr[ADDR_W*t +: ADDR_W] <= xbar_line[ADDR_W +: ADDR_W];
      end
    end
  end

  assign squash = lkp_miss_valid;

  // Bank-side updates, applied at the end of Q. Each bank feeds at most one port, so one set and
  // way register per bank serves both updates.
  logic [PORTS-1:0] invalidate;

  assign invalidate = decided & uop_parity_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_inv_valid <= '0;
      plru_hit_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        parity_inv_valid[b] <= (invalidate[0] && xbar_bank[1:0] == 2'(b))
                               || (invalidate[1] && xbar_bank[3:2] == 2'(b));
        plru_hit_valid[b] <= (delivered[0] && xbar_bank[1:0] == 2'(b))
                             || (delivered[1] && xbar_bank[3:2] == 2'(b));
      end
    end
  end

  logic [SET_W*BANKS-1:0] update_set;
  logic [2*BANKS-1:0]     update_way;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (xbar_valid[1] && xbar_bank[3:2] == 2'(b)) begin
        update_set[SET_W*b +: SET_W] <= line_set(xbar_line[ADDR_W +: ADDR_W]);
        update_way[2*b +: 2] <= xbar_way[3:2];
      end else begin
        update_set[SET_W*b +: SET_W] <= line_set(xbar_line[ADDR_W-1:0]);
        update_way[2*b +: 2] <= xbar_way[1:0];
      end
    end
  end

  assign parity_inv_set = update_set;
  assign parity_inv_way = update_way;
  assign plru_hit_set = update_set;
  assign plru_hit_way = update_way;

  // Event counts of zero to two, registered on their way to the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_miss_event <= '0;
      parity_miss_event <= '0;
      delivered_lines <= '0;
    end else begin
      tag_miss_event <= 2'(decided[0] & tag_miss[0]) + 2'(decided[1] & tag_miss[1]);
      parity_miss_event <= 2'(decided[0] & parity_bad[0]) + 2'(decided[1] & parity_bad[1]);
      delivered_lines <= 2'(delivered[0]) + 2'(delivered[1]);
    end
  end

  // Invariants
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) &xbar_valid |-> xbar_bank[1:0] != xbar_bank[3:2])
    else $error("both ports from one bank");

  for (genvar t = 0; t < THREADS; t++) begin : miss_pulse
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lkp_miss_valid[t] |=> !lkp_miss_valid[t])
      else $error("miss reported in two consecutive cycles");
  end

endmodule
