// Thread selection and bank grant.
// Each cycle we rank the eligible threads by pending redirect (a flush above a resume), miss
// level, occupancy and a rotating tie-break, give the best one up to two lines and the next one
// a single line, and load the result into one grant register per bank. The best thread takes a
// second line only while no other eligible thread has a redirect pending, so a redirected thread
// behind it still gets the second pick. Builds take their bank first and hold it for two cycles.
// Everything before the grant registers comes from registered state, and lkp_flush only clears a
// grant's valid bit at the very end of the cycle.
module uoc_selector
  import uoc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 12
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [3*THREADS-1:0]          buffer_count,
  input  logic [ADDR_W*THREADS-1:0]     head_line,
  input  logic [ADDR_W*THREADS-1:0]     second_line,
  input  logic [5*THREADS-1:0]          queued,
  input  logic [5*THREADS-1:0]          inflight,
  input  logic [THREADS-1:0]            halt,
  input  logic [2*THREADS-1:0]          redirect,
  input  logic [2*THREADS-1:0]          miss_level,
  input  logic [EPOCH_W*THREADS-1:0]    epoch,
  input  logic [THREADS-1:0]            thread_enable,
  input  logic                          miss_priority_enable,

  input  logic                          build_head_valid,
  input  logic [1:0]                    build_head_thread,
  input  logic [ADDR_W-1:0]             build_head_line,
  input  logic [2:0]                    build_head_count,
  input  logic [LINE_BITS-1:0]          build_head_uops,

  input  logic [THREADS-1:0]            lkp_flush,

  output logic [BANKS-1:0]              grant_valid,
  output logic [2*BANKS-1:0]            grant_thread,
  output logic [ADDR_W*BANKS-1:0]       grant_line,
  output logic [EPOCH_W*BANKS-1:0]      grant_epoch,
  output logic [BANKS-1:0]              grant_port,

  output logic [BANKS-1:0]              build_grant_valid,
  output logic [1:0]                    build_grant_thread,
  output logic [ADDR_W-1:0]             build_grant_line,
  output logic [2:0]                    build_grant_count,
  output logic [LINE_BITS-1:0]          build_grant_uops,

  output logic [2*THREADS-1:0]          granted_lines,
  output logic                          build_pop,
  output logic                          bank_conflict_event
);

  localparam int OCCUPANCY_W = 5;
  localparam int KEY_W = 2 + 2 + OCCUPANCY_W + 2;

  // Per-thread fields
  logic [ADDR_W-1:0]      head [THREADS];
  logic [ADDR_W-1:0]      second [THREADS];
  logic [1:0]             head_bank [THREADS];
  logic [1:0]             second_bank [THREADS];
  logic [OCCUPANCY_W-1:0] occupancy [THREADS];
  logic [1:0]             priority_rank [THREADS];
  logic [KEY_W-1:0]       rank_key [THREADS];
  logic [THREADS-1:0]     eligible;
  logic [THREADS-1:0]     two_allowed;
  logic [THREADS-1:0]     redirect_pending;
  logic [THREADS-1:0]     other_redirect;

  logic [1:0] tie_pointer;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      head[t] = head_line[ADDR_W*t +: ADDR_W];
      second[t] = second_line[ADDR_W*t +: ADDR_W];
      head_bank[t] = line_bank(head[t]);
      second_bank[t] = line_bank(second[t]);
      occupancy[t] = queued[5*t +: 5] + inflight[5*t +: 5];
      priority_rank[t] = 2'(t) - tie_pointer;
    end
  end

  // Eligibility and line cap
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      eligible[t] = (buffer_count[3*t +: 3] != 3'd0)
                  & !halt[t]
                  & thread_enable[t]
                  & (occupancy[t] <= OCCUPANCY_W'(QUEUE_DEPTH - LINE_UOPS));
      two_allowed[t] = occupancy[t] <= OCCUPANCY_W'(QUEUE_DEPTH - 2 * LINE_UOPS);
    end
  end

  // Another eligible thread waits on a redirect
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      redirect_pending[t] = redirect[2*t +: 2] != REDIRECT_NONE;
    end
    for (int t = 0; t < THREADS; t++) begin
      other_redirect[t] = 1'b0;
      for (int j = 0; j < THREADS; j++) begin
        if (j != t) begin
          other_redirect[t] = other_redirect[t] | (eligible[j] & redirect_pending[j]);
        end
      end
    end
  end

  // Rank key, lower wins
  // The kind codes rank higher as they grow, so the key takes them inverted.
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      rank_key[t] = {~redirect[2*t +: 2],
                     miss_level[2*t +: 2] & {2{miss_priority_enable}},
                     occupancy[t],
                     priority_rank[t]};
    end
  end

  // Pairwise ranking
  // Keys always differ in the tie-break field, which lets one comparator serve both orders of a pair.
  logic beats [THREADS][THREADS];

  always_comb begin
    for (int i = 0; i < THREADS; i++) begin
      beats[i][i] = 1'b0;
    end
    for (int i = 0; i < THREADS; i++) begin
      for (int j = i + 1; j < THREADS; j++) begin
        beats[i][j] = eligible[i] & (!eligible[j] | (rank_key[i] < rank_key[j]));
        beats[j][i] = eligible[j] & !beats[i][j];
      end
    end
  end

  logic [THREADS-1:0] first_pick;
  logic [THREADS-1:0] second_pick;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      logic [1:0] beaten;
      beaten = 2'd0;
      for (int j = 0; j < THREADS; j++) begin
        beaten = beaten + {1'b0, beats[j][t]};
      end
      first_pick[t] = eligible[t] & (beaten == 2'd0);
      second_pick[t] = eligible[t] & (beaten == 2'd1);
    end
  end

  // Build grant
  logic [1:0]       build_bank;
  logic [BANKS-1:0] build_now;
  logic [BANKS-1:0] bank_blocked;

  assign build_bank = line_bank(build_head_line);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      build_now[b] = build_head_valid & (build_bank == 2'(b)) & !build_grant_valid[b];
      bank_blocked[b] = build_now[b] | build_grant_valid[b];
    end
  end

  assign build_pop = |build_now;

  // Bank availability per thread
  logic [THREADS-1:0] head_free;
  logic [THREADS-1:0] pair_free;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      head_free[t] = !bank_blocked[head_bank[t]];
      pair_free[t] = head_free[t]
                   & two_allowed[t]
                   & !other_redirect[t]
                   & (buffer_count[3*t +: 3] >= 3'd2)
                   & (head_bank[t] != second_bank[t])
                   & !bank_blocked[second_bank[t]];
    end
  end

  // Lines taken by each pick
  logic [THREADS-1:0] first_head;
  logic [THREADS-1:0] first_second;
  logic [THREADS-1:0] second_head;
  logic [THREADS-1:0] second_clash;
  logic               first_took_one;
  logic               first_took_two;
  logic [BANKS-1:0]   first_head_banks;

  always_comb begin
    first_head = first_pick & head_free;
    first_second = first_pick & pair_free;
    first_took_one = |first_head;
    first_took_two = |first_second;
    first_head_banks = '0;
    for (int t = 0; t < THREADS; t++) begin
      first_head_banks[head_bank[t]] = first_head_banks[head_bank[t]] | first_head[t];
    end
    for (int t = 0; t < THREADS; t++) begin
      second_clash[t] = first_head_banks[head_bank[t]];
    end
    second_head = second_pick & head_free & ~second_clash & {THREADS{!first_took_two}};
  end

  assign bank_conflict_event = |(second_pick & (~head_free | second_clash)) & !first_took_two;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      granted_lines[2*t +: 2] = {first_second[t], (first_head[t] & !first_second[t]) | second_head[t]}
                              & {2{!lkp_flush[t]}};
    end
  end

  // Source of each bank grant
  logic [THREADS-1:0] take_head [BANKS];
  logic [THREADS-1:0] take_second [BANKS];
  logic [THREADS-1:0] take_any [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 0; t < THREADS; t++) begin
        take_head[b][t] = (first_head[t] | second_head[t]) & (head_bank[t] == 2'(b));
        take_second[b][t] = first_second[t] & (second_bank[t] == 2'(b));
      end
      take_any[b] = take_head[b] | take_second[b];
    end
  end

  // Grant register inputs
  logic [BANKS-1:0]   grant_valid_next;
  logic [1:0]         grant_thread_next [BANKS];
  logic [ADDR_W-1:0]  grant_line_next [BANKS];
  logic [EPOCH_W-1:0] grant_epoch_next [BANKS];
  logic [BANKS-1:0]   grant_port_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant_valid_next[b] = |(take_any[b] & ~lkp_flush);
      grant_thread_next[b] = {take_any[b][3] | take_any[b][2], take_any[b][3] | take_any[b][1]};
      grant_line_next[b] = '0;
      grant_epoch_next[b] = '0;
      grant_port_next[b] = 1'b0;
      for (int t = 0; t < THREADS; t++) begin
        grant_line_next[b] = grant_line_next[b]
                           | ({ADDR_W{take_head[b][t]}} & head[t])
                           | ({ADDR_W{take_second[b][t]}} & second[t]);
        grant_epoch_next[b] = grant_epoch_next[b] | ({EPOCH_W{take_any[b][t]}} & epoch[EPOCH_W*t +: EPOCH_W]);
        grant_port_next[b] = grant_port_next[b] | take_second[b][t] | (second_head[t] & take_head[b][t] & first_took_one);
      end
    end
  end

  // Grant registers, one copy per bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
    end else begin
      grant_valid <= grant_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      grant_thread[2*b +: 2] <= grant_thread_next[b];
      grant_line[ADDR_W*b +: ADDR_W] <= grant_line_next[b];
      grant_epoch[EPOCH_W*b +: EPOCH_W] <= grant_epoch_next[b];
      grant_port[b] <= grant_port_next[b];
    end
  end

  // Build grant registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_grant_valid <= '0;
    end else begin
      build_grant_valid <= build_now;
    end
  end

  always_ff @(posedge clk) begin
    if (build_pop) begin
      build_grant_thread <= build_head_thread;
      build_grant_line <= build_head_line;
      build_grant_count <= build_head_count;
      build_grant_uops <= build_head_uops;
    end
  end

  // Tie-break pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tie_pointer <= 2'd0;
    end else begin
      tie_pointer <= tie_pointer + 2'd1;
    end
  end

  // Invariants
  logic [2:0] lines_this_cycle;

  always_comb begin
    lines_this_cycle = 3'd0;
    for (int t = 0; t < THREADS; t++) begin
      lines_this_cycle = lines_this_cycle + {2'b0, first_head[t]} + {2'b0, first_second[t]} + {2'b0, second_head[t]};
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lines_this_cycle <= 3'd2)
    else $error("more than two lines granted in one cycle");

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank_checks
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                     (({take_head[b], take_second[b]} & ({take_head[b], take_second[b]} - 8'd1)) == 8'd0))
      else $error("bank %0d granted to two lines", b);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(bank_blocked[b] && (|take_any[b])))
      else $error("bank %0d granted to a lookup while a build holds it", b);
  end

  for (genvar t = 0; t < THREADS; t++) begin : gen_thread_checks
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                     !(first_head[t] || second_head[t]) || eligible[t])
      else $error("thread %0d granted while not eligible", t);
  end

  // A redirected thread is passed over only for two other redirected threads, a build or a clash
  for (genvar t = 0; t < THREADS; t++) begin : gen_redirect_checks
    logic [THREADS-1:0] others_waiting;

    assign others_waiting = eligible & redirect_pending & ~(THREADS'(1) << t);

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(first_second[t] && others_waiting != '0))
      else $error("thread %0d took two lines while another thread waits on a redirect", t);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                     (eligible[t] && redirect_pending[t] && head_free[t]
                      && !(second_pick[t] && second_clash[t])
                      && (others_waiting & (others_waiting - 1'b1)) == '0)
                     |-> (first_head[t] || second_head[t]))
      else $error("redirected thread %0d passed over", t);
  end

endmodule
