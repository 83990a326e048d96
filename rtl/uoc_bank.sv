// One bank of the micro-op cache, with its tag and data arrays and the valid, owner and
// replacement state of its 256 lines in flops. A lookup reads its tag row in T, compares all four
// ways in C and addresses the data array with the hit way. In D its micro-ops are checked against
// their parity bits, and the line leaves in the X register. A build reads the tag row in T, writes
// the merged tag row and the data row in C, and in D marks the way valid for its thread.
module uoc_bank
  import uoc_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      grant_valid,
  input  logic [1:0]                grant_thread,
  input  logic [ADDR_W-1:0]         grant_line,
  input  logic [EPOCH_W-1:0]        grant_epoch,
  input  logic                      grant_port,

  input  logic                      build_grant_valid,
  input  logic [1:0]                build_grant_thread,
  input  logic [ADDR_W-1:0]         build_grant_line,
  input  logic [2:0]                build_grant_count,
  input  logic [LINE_BITS-1:0]      build_grant_uops,

  input  logic [THREADS-1:0]        kill,
  input  logic                      inv_valid,
  input  logic [1:0]                inv_thread,
  input  logic                      parity_inv_valid,
  input  logic [SET_W-1:0]          parity_inv_set,
  input  logic [1:0]                parity_inv_way,
  input  logic                      plru_hit_valid,
  input  logic [SET_W-1:0]          plru_hit_set,
  input  logic [1:0]                plru_hit_way,

  output logic                      build_written,

  output logic                      short_return_valid,
  output logic [1:0]                short_return_thread,
  output logic [2:0]                short_return_slots,

  output logic                      x_valid,
  output logic [1:0]                x_thread,
  output logic [EPOCH_W-1:0]        x_epoch,
  output logic                      x_port,
  output logic [ADDR_W-1:0]         x_line,
  output logic                      x_hit,
  output logic [1:0]                x_way,
  output logic [2:0]                x_count,
  output logic                      x_tag_parity_ok,
  output logic                      x_uop_parity_ok,
  output logic [LINE_BITS-1:0]      x_data
);

  // Tag entry fields
  localparam int ENTRY_W = 64;
  localparam int ENTRY_USED = 48;
  localparam int COUNT_LSB = 35;
  localparam int PARITY_LSB = 38;
  localparam int TAG_PARITY_BIT = 42;
  localparam int OFFSET_LSB = 43;

  // The pipeline carries a start address without its bank bits, which BANK gives, as
  // {tag, set, offset}.
  localparam int CARRIED_W = ADDR_W - 2;

  function automatic logic [CARRIED_W-1:0] without_bank(input logic [ADDR_W-1:0] addr);
    return {line_tag(addr), line_set(addr), line_offset(addr)};
  endfunction

  // Tree pseudo-LRU: bit 0 points at the victim half, bits 1 and 2 at the victim way inside it
  function automatic logic [2:0] plru_touch(input logic [2:0] state, input logic [1:0] way);
    logic [2:0] next;
    next = state;
    next[0] = !way[1];
    if (way[1])
      next[2] = !way[0];
    else
      next[1] = !way[0];
    return next;
  endfunction

  // Macro pins
  logic                 tag_ce;
  logic                 tag_we;
  logic [SET_W-1:0]     tag_addr;
  logic [LINE_BITS-1:0] tag_wdata;
  logic [LINE_BITS-1:0] tag_rdata;
  logic                 data_ce;
  logic                 data_we;
  logic [SET_W+1:0]     data_addr;
  logic [LINE_BITS-1:0] data_rdata;

  // Line state
  logic [WAYS-1:0] valid [SETS];
  logic [1:0]      owner [SETS][WAYS];
  logic [2:0]      plru [SETS];
  logic [WAYS-1:0] valid_next [SETS];
  logic [1:0]      owner_next [SETS][WAYS];
  logic [2:0]      plru_next [SETS];

  // Pipeline registers
  logic                 c_lookup;
  logic                 c_build;
  logic [1:0]           c_thread;
  logic [CARRIED_W-1:0] c_line;
  logic [EPOCH_W-1:0]   c_epoch;
  logic                 c_port;
  logic [2:0]           c_build_count;
  logic [LINE_BITS-1:0] c_build_uops;
  logic [OFFSET_W-1:0]  c_offset;
  logic [SET_W-1:0]     c_set;
  logic [TAG_W-1:0]     c_tag;

  logic                 d_valid;
  logic                 d_build;
  logic [1:0]           d_thread;
  logic [CARRIED_W-1:0] d_line;
  logic [EPOCH_W-1:0]   d_epoch;
  logic                 d_port;
  logic                 d_hit;
  logic [1:0]           d_way;
  logic [2:0]           d_count;
  logic [LINE_UOPS-1:0] d_uop_parity;
  logic                 d_tag_parity_ok;

  logic [CARRIED_W-1:0] x_line_stored;
  logic [SET_W-1:0]     d_set;
  logic                 build_cancel;

  // Replacement uses on their way to the bits
  logic                 x_build;
  logic                 late_build;
  logic [SET_W-1:0]     late_build_set;
  logic [1:0]           late_build_way;
  logic                 use_valid;
  logic [SET_W-1:0]     use_set;
  logic [1:0]           use_way;

  // T stage: tag read for the granted lookup or build
  logic [CARRIED_W-1:0] t_line;
  logic [SET_W-1:0]     t_set;
  logic [1:0]           t_thread;
  logic                 build_write;

  assign t_line = without_bank(build_grant_valid ? build_grant_line : grant_line);
  assign t_set = t_line[OFFSET_W +: SET_W];
  assign t_thread = build_grant_valid ? build_grant_thread : grant_thread;

  assign tag_ce = grant_valid | build_grant_valid | build_write;
  assign tag_we = build_write;
  assign tag_addr = c_build ? c_set : t_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_lookup <= 1'b0;
      c_build <= 1'b0;
    end else begin
      c_lookup <= grant_valid & !kill[grant_thread];
      c_build <= build_grant_valid & !(inv_valid && inv_thread == build_grant_thread);
    end
  end

  always_ff @(posedge clk) begin
    c_thread <= t_thread;
    c_line <= t_line;
    c_epoch <= grant_epoch;
    c_port <= grant_port;
    c_build_count <= build_grant_count;
    c_build_uops <= build_grant_uops;
  end

  assign c_offset = c_line[OFFSET_W-1:0];
  assign c_set = c_line[OFFSET_W +: SET_W];
  assign c_tag = c_line[CARRIED_W-1 -: TAG_W];

  // T stage: the set's line state is read a cycle early, to keep the 64:1 read muxes out of the
  // C stage. The updates that land at the end of T are registered beside it, per way where they
  // can, and applied in C.
  logic [WAYS-1:0]  c_read_valid;
  logic [1:0]       c_read_owner [WAYS];
  logic [2:0]       c_read_plru;
  logic             c_inv_valid;
  logic [1:0]       c_inv_thread;
  logic             c_inv_self;
  logic [WAYS-1:0]  c_parity_hot;
  logic             c_use_here;
  logic [1:0]       c_use_way;
  logic [WAYS-1:0]  c_build_hot;
  logic             c_build_cancel;
  logic             c_build_same_thread;

  // The read is an AND-OR over a set decoded from each grant. A mux tree would put the choice
  // between the two grants in front of its large select load.
  logic [SETS-1:0] t_set_hot;
  logic [WAYS-1:0] read_valid;
  logic [1:0]      read_owner [WAYS];
  logic [2:0]      read_plru;

  always_comb begin
    for (int s = 0; s < SETS; s++)
      t_set_hot[s] = (grant_valid && line_set(grant_line) == SET_W'(s))
                     || (build_grant_valid && line_set(build_grant_line) == SET_W'(s));
  end

  always_comb begin
    read_valid = '0;
    read_plru = '0;
    for (int w = 0; w < WAYS; w++)
      read_owner[w] = '0;
    for (int s = 0; s < SETS; s++) begin
      read_valid = read_valid | ({WAYS{t_set_hot[s]}} & valid[s]);
      read_plru = read_plru | ({3{t_set_hot[s]}} & plru[s]);
      for (int w = 0; w < WAYS; w++)
        read_owner[w] = read_owner[w] | ({2{t_set_hot[s]}} & owner[s][w]);
    end
  end

  always_ff @(posedge clk) begin
    c_read_valid <= read_valid;
    c_read_owner <= read_owner;
    c_read_plru <= read_plru;
    c_inv_valid <= inv_valid;
    c_inv_thread <= inv_thread;
    c_inv_self <= inv_valid && inv_thread == t_thread;
    for (int w = 0; w < WAYS; w++) begin
      c_parity_hot[w] <= parity_inv_valid && parity_inv_set == t_set && parity_inv_way == 2'(w);
      c_build_hot[w] <= d_build && d_set == t_set && d_way == 2'(w);
    end
    c_use_here <= use_valid && use_set == t_set;
    c_use_way <= use_way;
    c_build_cancel <= build_cancel;
    c_build_same_thread <= d_thread == t_thread;
  end

  // C stage: which ways hold a valid line, and which of those belong to this thread. An
  // invalidate of this thread in T has cleared all of its ways, whatever their owners.
  logic [WAYS-1:0] set_valid;
  logic [WAYS-1:0] own_valid;
  logic [2:0]      set_plru;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (c_build_hot[w]) begin
        set_valid[w] = !c_build_cancel;
        own_valid[w] = !c_build_cancel && c_build_same_thread;
      end else begin
        set_valid[w] = c_read_valid[w] && !(c_inv_valid && c_read_owner[w] == c_inv_thread) && !c_parity_hot[w];
        own_valid[w] = c_read_valid[w] && c_read_owner[w] == c_thread && !c_inv_self && !c_parity_hot[w];
      end
    end

    // Every use lands three cycles after its compare. The way choice applies, in compare order,
    // the use that landed at the end of T, the one landing now, and the hits and build still in
    // X and D. Those last two count although a kill or the miss unit may still drop them.
    set_plru = c_read_plru;
    if (c_use_here)
      set_plru = plru_touch(set_plru, c_use_way);
    if (use_valid && use_set == c_set)
      set_plru = plru_touch(set_plru, use_way);
    if (((x_valid && x_hit) || x_build) && x_line_stored[OFFSET_W +: SET_W] == c_set)
      set_plru = plru_touch(set_plru, x_way);
    if (d_valid && d_hit && d_set == c_set)
      set_plru = plru_touch(set_plru, d_way);
  end

  // C stage: compare tag and entry offset in all ways
  logic [WAYS-1:0]      match;
  logic [WAYS-1:0]      entry_parity_ok;
  logic                 hit;
  logic [2:0]           hit_count;
  logic [LINE_UOPS-1:0] hit_uop_parity;
  logic                 hit_tag_parity_ok;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      match[w] = own_valid[w]
                 && tag_rdata[ENTRY_W*w +: TAG_W] == c_tag
                 && tag_rdata[ENTRY_W*w + OFFSET_LSB +: OFFSET_W] == c_offset;
      entry_parity_ok[w] = ^{tag_rdata[ENTRY_W*w + OFFSET_LSB +: OFFSET_W],
                             tag_rdata[ENTRY_W*w + TAG_PARITY_BIT],
                             tag_rdata[ENTRY_W*w +: PARITY_LSB]} == 1'b0;
    end
  end

  assign hit = |match;
  assign hit_tag_parity_ok = |(match & entry_parity_ok);

  always_comb begin
    hit_count = '0;
    hit_uop_parity = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_count = hit_count | ({3{match[w]}} & tag_rdata[ENTRY_W*w + COUNT_LSB +: 3]);
      hit_uop_parity = hit_uop_parity | ({LINE_UOPS{match[w]}} & tag_rdata[ENTRY_W*w + PARITY_LSB +: LINE_UOPS]);
    end
  end

  // C stage: a build takes its own line's way, else the lowest invalid way, else the victim
  logic [WAYS-1:0] fill_hot;
  logic [WAYS-1:0] way_hot;
  logic [1:0]      way_select;

  always_comb begin
    fill_hot = '0;
    if (!set_valid[0])
      fill_hot[0] = 1'b1;
    else if (!set_valid[1])
      fill_hot[1] = 1'b1;
    else if (!set_valid[2])
      fill_hot[2] = 1'b1;
    else if (!set_valid[3])
      fill_hot[3] = 1'b1;
    else if (set_plru[0])
      fill_hot[{1'b1, set_plru[2]}] = 1'b1;
    else
      fill_hot[{1'b0, set_plru[1]}] = 1'b1;
  end

  assign way_hot = hit ? match : fill_hot;
  assign way_select = {way_hot[3] | way_hot[2], way_hot[3] | way_hot[1]};

  // C stage: build writes the merged tag row and the data row
  logic [LINE_UOPS-1:0]  build_uop_parity;
  logic [ENTRY_USED-1:0] build_entry;

  assign build_write = c_build & !(inv_valid && inv_thread == c_thread);
  assign build_written = build_write;

  always_comb begin
    for (int i = 0; i < LINE_UOPS; i++)
      build_uop_parity[i] = ^c_build_uops[UOP_W*i +: UOP_W];
  end

  assign build_entry = {c_offset, ^{c_offset, c_build_count, c_tag}, build_uop_parity, c_build_count, c_tag};

  // Every entry is written with its unused bits at zero, so those are written as constants.
  always_comb begin
    tag_wdata = '0;
    for (int w = 0; w < WAYS; w++)
      tag_wdata[ENTRY_W*w +: ENTRY_USED] = way_hot[w] ? build_entry : tag_rdata[ENTRY_W*w +: ENTRY_USED];
  end

  assign data_ce = c_lookup | build_write;
  assign data_we = build_write;
  assign data_addr = {c_set, way_select};

  // D stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_build <= 1'b0;
    end else begin
      d_valid <= c_lookup & !kill[c_thread];
      d_build <= build_write;
    end
  end

  always_ff @(posedge clk) begin
    d_thread <= c_thread;
    d_line <= c_line;
    d_epoch <= c_epoch;
    d_port <= c_port;
    d_hit <= hit;
    d_way <= way_select;
    d_count <= hit_count;
    d_uop_parity <= hit_uop_parity;
    d_tag_parity_ok <= hit_tag_parity_ok;
  end

  // Short line returns its unused slots in D
  assign short_return_valid = d_valid & d_hit & (d_count < 3'd4);
  assign short_return_thread = d_thread;
  assign short_return_slots = 3'd4 - d_count;

  // D stage: parity of the micro-ops below the line's count
  logic [LINE_UOPS-1:0] uop_parity_bad;

  always_comb begin
    for (int i = 0; i < LINE_UOPS; i++)
      uop_parity_bad[i] = (^data_rdata[UOP_W*i +: UOP_W] != d_uop_parity[i]) && d_count > 3'(i);
  end

  // Line state updates at the end of the cycle. A build in D marks its way valid for its thread,
  // which wins over both clears. A build whose thread is invalidated here has already written
  // its arrays in C, so it clears the way instead, to avoid leaving another thread's valid bit
  // on the new tag.
  assign d_set = d_line[OFFSET_W +: SET_W];
  assign build_cancel = inv_valid && inv_thread == d_thread;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        valid_next[s][w] = valid[s][w]
                           && !(inv_valid && owner[s][w] == inv_thread)
                           && !(parity_inv_valid && parity_inv_set == SET_W'(s) && parity_inv_way == 2'(w));
        owner_next[s][w] = owner[s][w];
        if (d_build && d_set == SET_W'(s) && d_way == 2'(w)) begin
          valid_next[s][w] = !build_cancel;
          owner_next[s][w] = d_thread;
        end
      end
    end
  end

  // Replacement uses
  // A delivered hit reaches the bank a cycle after X, so a build's use is held back to the same
  // point. Uses then land one a cycle, in the order of their compares.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_build <= 1'b0;
      late_build <= 1'b0;
    end else begin
      x_build <= d_build;
      late_build <= x_build;
    end
  end

  always_ff @(posedge clk) begin
    late_build_set <= x_line_stored[OFFSET_W +: SET_W];
    late_build_way <= x_way;
  end

  assign use_valid = late_build | plru_hit_valid;
  assign use_set = late_build ? late_build_set : plru_hit_set;
  assign use_way = late_build ? late_build_way : plru_hit_way;

  always_comb begin
    for (int s = 0; s < SETS; s++)
      plru_next[s] = (use_valid && use_set == SET_W'(s)) ? plru_touch(plru[s], use_way) : plru[s];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        valid[s] <= '0;
        plru[s] <= '0;
      end
    end else begin
      valid <= valid_next;
      plru <= plru_next;
    end
  end

  always_ff @(posedge clk) begin
    owner <= owner_next;
  end

  // X stage registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      x_valid <= 1'b0;
    else
      x_valid <= d_valid & !kill[d_thread];
  end

  always_ff @(posedge clk) begin
    x_thread <= d_thread;
    x_line_stored <= d_line;
    x_epoch <= d_epoch;
    x_port <= d_port;
    x_hit <= d_hit;
    x_way <= d_way;
    x_count <= d_count;
    x_tag_parity_ok <= d_tag_parity_ok;
    x_uop_parity_ok <= !(|uop_parity_bad);
    x_data <= data_rdata;
  end

  assign x_line = {x_line_stored[CARRIED_W-1:OFFSET_W], 2'(BANK), x_line_stored[OFFSET_W-1:0]};

  // Arrays
  uoc_tag_sram tag_array (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  uoc_data_sram data_array (
    .clk   (clk),
    .ce    (data_ce),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (c_build_uops),
    .rdata (data_rdata)
  );

  // Invariants
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) grant_valid |-> line_bank(grant_line) == 2'(BANK))
    else $error("lookup granted to the wrong bank");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) build_grant_valid |-> line_bank(build_grant_line) == 2'(BANK))
    else $error("build granted to the wrong bank");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(grant_valid && build_grant_valid))
    else $error("lookup and build granted together");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) c_build |-> !grant_valid && !build_grant_valid)
    else $error("bank granted during the C cycle of a build");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (c_lookup || c_build) |-> (match & (match - 1'b1)) == '0)
    else $error("two valid ways hold the same tag, offset and owner");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(late_build && plru_hit_valid))
    else $error("a build's and a hit's replacement use land in one cycle");

endmodule
