// Drain from the four queues into the rename output register, which loads when it is
// empty or taken. It takes up to six micro-ops from the thread with the most queued,
// counting six or more as six, with ties broken by a round-robin pointer. We choose from
// registers alone to keep the late lkp_flush off the data select, and a flush of the
// chosen thread cancels the load for that cycle.
module uoc_drain
  import uoc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic [5*THREADS-1:0]                    queued,
  input  logic [RENAME_WIDTH*UOP_W*THREADS-1:0]   head_uops,
  input  logic                                    ren_ready,
  input  logic [THREADS-1:0]                      lkp_flush,

  output logic [3*THREADS-1:0]                    drain_count,
  output logic [RENAME_WIDTH-1:0]                 ren_valid,
  output logic [1:0]                              ren_thread,
  output logic [RENAME_WIDTH*UOP_W-1:0]           ren_uops,
  output logic [2:0]                              uops_to_rename
);

  localparam int SLOTS_W = RENAME_WIDTH * UOP_W;

  logic [1:0] pointer;

  // Capped counts and pairwise ranking, from registers only
  logic [2:0] available [THREADS];
  logic [1:0] distance [THREADS];
  logic [THREADS-1:0] beats [THREADS];

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      if (queued[5*thread +: 5] >= 5'(RENAME_WIDTH)) begin
        available[thread] = 3'(RENAME_WIDTH);
      end else begin
        available[thread] = queued[5*thread +: 3];
      end
      distance[thread] = 2'(thread) - pointer;
    end
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int other = 0; other < THREADS; other++) begin
        beats[thread][other] = (available[thread] > available[other])
                             || ((available[thread] == available[other]) && (distance[thread] < distance[other]));
      end
    end
  end

  // Winner among threads with micro-ops
  logic [THREADS-1:0] candidate;
  logic [THREADS-1:0] winner;
  logic [1:0] winner_thread;
  logic [2:0] winner_count;

  assign candidate = {available[3] != 3'd0, available[2] != 3'd0,
                      available[1] != 3'd0, available[0] != 3'd0};

  always_comb begin
    winner_thread = 2'd0;
    winner_count = 3'd0;
    for (int thread = 0; thread < THREADS; thread++) begin
      winner[thread] = candidate[thread];
      for (int other = 0; other < THREADS; other++) begin
        if (other != thread) begin
          winner[thread] = winner[thread] & (!candidate[other] | beats[thread][other]);
        end
      end
      if (winner[thread]) begin
        winner_thread = 2'(thread);
        winner_count = available[thread];
      end
    end
  end

  // Load and withdrawal
  logic load;
  logic take;

  assign load = ren_ready | !ren_valid[0];
  assign take = load & (|candidate) & !(|(winner & lkp_flush));

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      drain_count[3*thread +: 3] = (take & winner[thread]) ? available[thread] : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ren_valid <= '0;
      ren_thread <= 2'd0;
      pointer <= 2'd0;
    end else if (load) begin
      for (int slot = 0; slot < RENAME_WIDTH; slot++) begin
        ren_valid[slot] <= take & (3'(slot) < winner_count);
      end
      if (take) begin
        ren_thread <= winner_thread;
        pointer <= winner_thread + 2'd1;
      end
    end else if (lkp_flush[ren_thread]) begin
      ren_valid <= '0;
    end
  end

  // Micro-op slots, clocked only when a thread is taken
  logic uops_clk;

  uoc_clock_gate uops_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (uops_clk)
  );

  // The slots hold the complement, so that the kit's inverted-output flops drive the
  // ports directly and the thread multiplexer absorbs the inversion.
  logic [SLOTS_W-1:0] slots_inverted;

  always_ff @(posedge uops_clk) begin
    slots_inverted <= ~head_uops[SLOTS_W*winner_thread +: SLOTS_W];
  end

  assign ren_uops = ~slots_inverted;

  // Micro-ops that rename takes this cycle
  always_comb begin
    uops_to_rename = 3'd0;
    for (int slot = 0; slot < RENAME_WIDTH; slot++) begin
      uops_to_rename = uops_to_rename + 3'(ren_ready & ren_valid[slot]);
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (winner & (winner - 1'b1)) == '0)
    else $error("more than one drain winner");

endmodule
