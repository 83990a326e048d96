// Razgrad-UOC: micro-op cache and per-thread micro-op queues of a four-thread core.
// Each cycle up to two threads are picked and their next lines looked up in four banks; hits
// cross to two ports and are written into per-thread queues, which drain to rename. The fill
// bus passes through in two flop stages, and AHB-Lite reaches configuration and counters.
module razgrad_uoc
  import uoc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 12
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        hclk,
  input  logic                        hresetn,

  input  logic [THREADS-1:0]          lkp_valid,
  input  logic [ADDR_W*THREADS-1:0]   lkp_addr,
  input  logic [THREADS-1:0]          lkp_flush,
  input  logic [THREADS-1:0]          lkp_resume,
  output logic [THREADS-1:0]          lkp_ready,
  output logic [THREADS-1:0]          lkp_miss_valid,
  output logic [ADDR_W*THREADS-1:0]   lkp_miss_addr,

  input  logic                        bld_valid,
  input  logic [1:0]                  bld_thread,
  input  logic [ADDR_W-1:0]           bld_addr,
  input  logic [2:0]                  bld_count,
  input  logic [LINE_BITS-1:0]        bld_uops,
  output logic                        bld_ready,

  output logic [RENAME_WIDTH-1:0]     ren_valid,
  output logic [1:0]                  ren_thread,
  output logic [RENAME_WIDTH*UOP_W-1:0] ren_uops,
  input  logic                        ren_ready,

  input  logic [THREADS-1:0]          lsu_l1_miss,
  input  logic [THREADS-1:0]          lsu_l2_miss,
  input  logic                        lsu_inv_valid,
  input  logic [1:0]                  lsu_inv_thread,

  input  logic                        fill_in_valid,
  input  logic [511:0]                fill_in_data,
  input  logic [47:0]                 fill_in_addr,
  input  logic [63:0]                 fill_in_ecc,
  output logic                        fill_out_valid,
  output logic [511:0]                fill_out_data,
  output logic [47:0]                 fill_out_addr,
  output logic [63:0]                 fill_out_ecc,

  input  logic                        hsel,
  input  logic [11:0]                 haddr,
  input  logic [1:0]                  htrans,
  input  logic                        hwrite,
  input  logic [2:0]                  hsize,
  input  logic [2:0]                  hburst,
  input  logic [3:0]                  hprot,
  input  logic [31:0]                 hwdata,
  input  logic                        hready,
  output logic                        hreadyout,
  output logic [31:0]                 hrdata,
  output logic                        hresp,

  input  logic                        scan_en,
  input  logic [31:0]                 scan_in,
  output logic [31:0]                 scan_out
);

  // Resets
  logic core_rst_n;
  logic core_early_rst_n;
  logic fabric_rst_n;

  uoc_reset_sync #(
    .EARLY (1'b1)
  ) u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_en     (scan_en),
    .sync_rst_n  (core_rst_n),
    .early_rst_n (core_early_rst_n)
  );

  uoc_reset_sync u_fabric_reset (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .scan_en     (scan_en),
    .sync_rst_n  (fabric_rst_n),
    .early_rst_n ()
  );

  // Configuration in the core domain
  logic [THREADS-1:0] thread_enable;
  logic               miss_priority_enable;
  logic               parity_check_enable;
  logic               counter_enable;

  // Thread state
  logic [5*THREADS-1:0]       queued;
  logic [5*THREADS-1:0]       inflight;
  logic [THREADS-1:0]         halt;
  logic [2*THREADS-1:0]       redirect;
  logic [EPOCH_W*THREADS-1:0] epoch;
  logic [2*THREADS-1:0]       miss_level;
  logic [THREADS-1:0]         squash;
  logic [THREADS-1:0]         miss_decided;
  logic [THREADS-1:0]         kill;

  assign kill = lkp_flush | squash;

  // Request buffers
  logic [3*THREADS-1:0]      buffer_count;
  logic [ADDR_W*THREADS-1:0] head_line;
  logic [ADDR_W*THREADS-1:0] second_line;
  logic [2*THREADS-1:0]      granted_lines;

  for (genvar t = 0; t < THREADS; t++) begin : g_request
    uoc_request_buffer u_buffer (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .early_rst_n  (core_early_rst_n),
      .push         (lkp_valid[t] & lkp_ready[t]),
      .push_line    (lkp_addr[ADDR_W*t +: ADDR_W]),
      .clear_flush  (lkp_flush[t]),
      .clear_squash (squash[t]),
      .pop_count    (granted_lines[2*t +: 2]),
      .halt         (halt[t]),
      .ready        (lkp_ready[t]),
      .count        (buffer_count[3*t +: 3]),
      .head_line    (head_line[ADDR_W*t +: ADDR_W]),
      .second_line  (second_line[ADDR_W*t +: ADDR_W])
    );
  end

  // Build buffer
  logic                 build_head_valid;
  logic [1:0]           build_head_thread;
  logic [ADDR_W-1:0]    build_head_line;
  logic [2:0]           build_head_count;
  logic [LINE_BITS-1:0] build_head_uops;
  logic                 build_pop;

  // Thread invalidate, registered at the east edge
  logic       inv_valid;
  logic [1:0] inv_thread;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      inv_valid <= 1'b0;
    end else begin
      inv_valid <= lsu_inv_valid;
    end
  end

  always_ff @(posedge clk) begin
    inv_thread <= lsu_inv_thread;
  end

  uoc_build_buffer u_build_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .early_rst_n   (core_early_rst_n),
    .bld_valid     (bld_valid),
    .bld_thread    (bld_thread),
    .bld_addr      (bld_addr),
    .bld_count     (bld_count),
    .bld_uops      (bld_uops),
    .bld_ready     (bld_ready),
    .pop           (build_pop),
    .cancel_valid  (inv_valid),
    .cancel_thread (inv_thread),
    .head_valid    (build_head_valid),
    .head_thread   (build_head_thread),
    .head_line     (build_head_line),
    .head_count    (build_head_count),
    .head_uops     (build_head_uops)
  );

  // Selection and bank grant
  logic [BANKS-1:0]         grant_valid;
  logic [2*BANKS-1:0]       grant_thread;
  logic [ADDR_W*BANKS-1:0]  grant_line;
  logic [EPOCH_W*BANKS-1:0] grant_epoch;
  logic [BANKS-1:0]         grant_port;
  logic [BANKS-1:0]         build_grant_valid;
  logic [1:0]               build_grant_thread;
  logic [ADDR_W-1:0]        build_grant_line;
  logic [2:0]               build_grant_count;
  logic [LINE_BITS-1:0]     build_grant_uops;
  logic                     bank_conflict_event;

  uoc_selector #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_selector (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .buffer_count         (buffer_count),
    .head_line            (head_line),
    .second_line          (second_line),
    .queued               (queued),
    .inflight             (inflight),
    .halt                 (halt),
    .redirect             (redirect),
    .miss_level           (miss_level),
    .epoch                (epoch),
    .thread_enable        (thread_enable),
    .miss_priority_enable (miss_priority_enable),
    .build_head_valid     (build_head_valid),
    .build_head_thread    (build_head_thread),
    .build_head_line      (build_head_line),
    .build_head_count     (build_head_count),
    .build_head_uops      (build_head_uops),
    .lkp_flush            (lkp_flush),
    .grant_valid          (grant_valid),
    .grant_thread         (grant_thread),
    .grant_line           (grant_line),
    .grant_epoch          (grant_epoch),
    .grant_port           (grant_port),
    .build_grant_valid    (build_grant_valid),
    .build_grant_thread   (build_grant_thread),
    .build_grant_line     (build_grant_line),
    .build_grant_count    (build_grant_count),
    .build_grant_uops     (build_grant_uops),
    .granted_lines        (granted_lines),
    .build_pop            (build_pop),
    .bank_conflict_event  (bank_conflict_event)
  );

  // Banks
  logic [BANKS-1:0]           build_written;
  logic [BANKS-1:0]           short_return_valid;
  logic [2*BANKS-1:0]         short_return_thread;
  logic [3*BANKS-1:0]         short_return_slots;
  logic [BANKS-1:0]           x_valid;
  logic [2*BANKS-1:0]         x_thread;
  logic [EPOCH_W*BANKS-1:0]   x_epoch;
  logic [BANKS-1:0]           x_port;
  logic [ADDR_W*BANKS-1:0]    x_line;
  logic [BANKS-1:0]           x_hit;
  logic [2*BANKS-1:0]         x_way;
  logic [3*BANKS-1:0]         x_count;
  logic [BANKS-1:0]           x_tag_parity_ok;
  logic [BANKS-1:0]           x_uop_parity_ok;
  logic [LINE_BITS*BANKS-1:0] x_data;
  logic [BANKS-1:0]           parity_inv_valid;
  logic [SET_W*BANKS-1:0]     parity_inv_set;
  logic [2*BANKS-1:0]         parity_inv_way;
  logic [BANKS-1:0]           plru_hit_valid;
  logic [SET_W*BANKS-1:0]     plru_hit_set;
  logic [2*BANKS-1:0]         plru_hit_way;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    uoc_bank #(
      .BANK (b)
    ) u_bank (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .grant_valid         (grant_valid[b]),
      .grant_thread        (grant_thread[2*b +: 2]),
      .grant_line          (grant_line[ADDR_W*b +: ADDR_W]),
      .grant_epoch         (grant_epoch[EPOCH_W*b +: EPOCH_W]),
      .grant_port          (grant_port[b]),
      .build_grant_valid   (build_grant_valid[b]),
      .build_grant_thread  (build_grant_thread),
      .build_grant_line    (build_grant_line),
      .build_grant_count   (build_grant_count),
      .build_grant_uops    (build_grant_uops),
      .kill                (kill),
      .inv_valid           (inv_valid),
      .inv_thread          (inv_thread),
      .parity_inv_valid    (parity_inv_valid[b]),
      .parity_inv_set      (parity_inv_set[SET_W*b +: SET_W]),
      .parity_inv_way      (parity_inv_way[2*b +: 2]),
      .plru_hit_valid      (plru_hit_valid[b]),
      .plru_hit_set        (plru_hit_set[SET_W*b +: SET_W]),
      .plru_hit_way        (plru_hit_way[2*b +: 2]),
      .build_written       (build_written[b]),
      .short_return_valid  (short_return_valid[b]),
      .short_return_thread (short_return_thread[2*b +: 2]),
      .short_return_slots  (short_return_slots[3*b +: 3]),
      .x_valid             (x_valid[b]),
      .x_thread            (x_thread[2*b +: 2]),
      .x_epoch             (x_epoch[EPOCH_W*b +: EPOCH_W]),
      .x_port              (x_port[b]),
      .x_line              (x_line[ADDR_W*b +: ADDR_W]),
      .x_hit               (x_hit[b]),
      .x_way               (x_way[2*b +: 2]),
      .x_count             (x_count[3*b +: 3]),
      .x_tag_parity_ok     (x_tag_parity_ok[b]),
      .x_uop_parity_ok     (x_uop_parity_ok[b]),
      .x_data              (x_data[LINE_BITS*b +: LINE_BITS])
    );
  end

  // Crossbar to ports 0 and 1
  logic [1:0]             xbar_valid;
  logic [3:0]             xbar_thread;
  logic [2*EPOCH_W-1:0]   xbar_epoch;
  logic [2*ADDR_W-1:0]    xbar_line;
  logic [1:0]             xbar_hit;
  logic [3:0]             xbar_bank;
  logic [3:0]             xbar_way;
  logic [5:0]             xbar_count;
  logic [1:0]             xbar_tag_parity_ok;
  logic [1:0]             xbar_uop_parity_ok;
  logic [2*LINE_BITS-1:0] xbar_data;

  uoc_crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .x_valid        (x_valid),
    .x_thread       (x_thread),
    .x_epoch        (x_epoch),
    .x_port         (x_port),
    .x_line         (x_line),
    .x_hit          (x_hit),
    .x_way          (x_way),
    .x_count        (x_count),
    .x_tag_parity_ok    (x_tag_parity_ok),
    .x_uop_parity_ok    (x_uop_parity_ok),
    .x_data         (x_data),
    .xbar_valid     (xbar_valid),
    .xbar_thread    (xbar_thread),
    .xbar_epoch     (xbar_epoch),
    .xbar_line      (xbar_line),
    .xbar_hit       (xbar_hit),
    .xbar_bank      (xbar_bank),
    .xbar_way       (xbar_way),
    .xbar_count     (xbar_count),
    .xbar_tag_parity_ok (xbar_tag_parity_ok),
    .xbar_uop_parity_ok (xbar_uop_parity_ok),
    .xbar_data      (xbar_data)
  );

  // Miss decision and port registers
  logic [1:0]             port_valid;
  logic [3:0]             port_thread;
  logic [2*EPOCH_W-1:0]   port_epoch;
  logic [5:0]             port_count;
  logic [2*LINE_BITS-1:0] port_uops;
  logic [1:0]             tag_miss_event;
  logic [1:0]             parity_miss_event;
  logic [1:0]             delivered_lines;

  uoc_miss_unit u_miss_unit (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .xbar_valid          (xbar_valid),
    .xbar_thread         (xbar_thread),
    .xbar_epoch          (xbar_epoch),
    .xbar_line           (xbar_line),
    .xbar_hit            (xbar_hit),
    .xbar_bank           (xbar_bank),
    .xbar_way            (xbar_way),
    .xbar_count          (xbar_count),
    .xbar_tag_parity_ok  (xbar_tag_parity_ok),
    .xbar_uop_parity_ok  (xbar_uop_parity_ok),
    .xbar_data           (xbar_data),
    .kill                (kill),
    .parity_check_enable (parity_check_enable),
    .port_valid          (port_valid),
    .port_thread         (port_thread),
    .port_epoch          (port_epoch),
    .port_count          (port_count),
    .port_uops           (port_uops),
    .lkp_miss_valid      (lkp_miss_valid),
    .lkp_miss_addr       (lkp_miss_addr),
    .squash              (squash),
    .parity_inv_valid    (parity_inv_valid),
    .parity_inv_set      (parity_inv_set),
    .parity_inv_way      (parity_inv_way),
    .miss_decided        (miss_decided),
    .plru_hit_valid      (plru_hit_valid),
    .plru_hit_set        (plru_hit_set),
    .plru_hit_way        (plru_hit_way),
    .tag_miss_event      (tag_miss_event),
    .parity_miss_event   (parity_miss_event),
    .delivered_lines     (delivered_lines)
  );

  // Queue write condition, shared by the queues and the occupancy count.
  // A flush in the same cycle is left to the queue clear and the occupancy reset, which both
  // win over a write, so the late flush input only reaches the count registers.
  logic [1:0] port_write;

  for (genvar p = 0; p < 2; p++) begin : g_port_write
    logic [1:0] thread;

    assign thread = port_thread[2*p +: 2];
    assign port_write[p] = port_valid[p]
                         & (port_epoch[EPOCH_W*p +: EPOCH_W] == epoch[EPOCH_W*thread +: EPOCH_W]);
  end

  uoc_thread_state #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_thread_state (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .granted_lines       (granted_lines),
    .short_return_valid  (short_return_valid),
    .short_return_thread (short_return_thread),
    .short_return_slots  (short_return_slots),
    .port_write          (port_write),
    .port_thread         (port_thread),
    .port_count          (port_count),
    .lkp_flush           (lkp_flush),
    .lkp_resume          (lkp_resume),
    .miss_decided        (miss_decided),
    .squash              (squash),
    .lsu_l1_miss         (lsu_l1_miss),
    .lsu_l2_miss         (lsu_l2_miss),
    .queued              (queued),
    .inflight            (inflight),
    .halt                (halt),
    .redirect            (redirect),
    .epoch               (epoch),
    .miss_level          (miss_level)
  );

  // Queues and drain
  logic [3*THREADS-1:0]                  drain_count;
  logic [RENAME_WIDTH*UOP_W*THREADS-1:0] queue_head_uops;
  logic [2:0]                            uops_to_rename;

  for (genvar t = 0; t < THREADS; t++) begin : g_queue
    logic [1:0] write_valid;

    assign write_valid[0] = port_write[0] & (port_thread[1:0] == 2'(t));
    assign write_valid[1] = port_write[1] & (port_thread[3:2] == 2'(t));

    uoc_queue #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .write_valid (write_valid),
      .write_count (port_count),
      .write_uops  (port_uops),
      .clear       (lkp_flush[t]),
      .drain_count (drain_count[3*t +: 3]),
      .queued      (queued[5*t +: 5]),
      .head_uops   (queue_head_uops[RENAME_WIDTH*UOP_W*t +: RENAME_WIDTH*UOP_W])
    );
  end

  uoc_drain u_drain (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .queued         (queued),
    .head_uops      (queue_head_uops),
    .ren_ready      (ren_ready),
    .lkp_flush      (lkp_flush),
    .drain_count    (drain_count),
    .ren_valid      (ren_valid),
    .ren_thread     (ren_thread),
    .ren_uops       (ren_uops),
    .uops_to_rename (uops_to_rename)
  );

  // Fill bus
  uoc_fill_stage u_fill_stage (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .fill_in_valid  (fill_in_valid),
    .fill_in_data   (fill_in_data),
    .fill_in_addr   (fill_in_addr),
    .fill_in_ecc    (fill_in_ecc),
    .fill_out_valid (fill_out_valid),
    .fill_out_data  (fill_out_data),
    .fill_out_addr  (fill_out_addr),
    .fill_out_ecc   (fill_out_ecc)
  );

  // Event counters
  logic [8*32-1:0] counters;

  uoc_counters u_counters (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .counter_enable      (counter_enable),
    .granted_lines       (granted_lines),
    .delivered_lines     (delivered_lines),
    .tag_miss_event      (tag_miss_event),
    .parity_miss_event   (parity_miss_event),
    .bank_conflict_event (bank_conflict_event),
    .build_written       (|build_written),
    .uops_to_rename      (uops_to_rename),
    .counters            (counters)
  );

  // Configuration crossing
  logic        request_toggle;
  logic        request_write;
  logic [2:0]  request_index;
  logic [6:0]  request_data;
  logic        acknowledge_toggle;
  logic [31:0] snapshot;
  logic        core_in_reset;

  uoc_config_core u_config_core (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .request_toggle       (request_toggle),
    .request_write        (request_write),
    .request_index        (request_index),
    .request_data         (request_data),
    .counters             (counters),
    .acknowledge_toggle   (acknowledge_toggle),
    .snapshot             (snapshot),
    .core_in_reset        (core_in_reset),
    .thread_enable        (thread_enable),
    .miss_priority_enable (miss_priority_enable),
    .parity_check_enable  (parity_check_enable),
    .counter_enable       (counter_enable)
  );

  uoc_ahb_slave u_ahb_slave (
    .clk                (hclk),
    .rst_n              (fabric_rst_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata[6:0]),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_index      (request_index),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .snapshot           (snapshot),
    .core_in_reset      (core_in_reset)
  );

  // Scan chains are stitched after placement; until then the outputs are held low
  assign scan_out = '0;

endmodule
