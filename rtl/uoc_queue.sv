// Micro-op queue of one thread, a circular buffer of QUEUE_DEPTH micro-ops in flops.
// Position p sits in column p mod 4 of a row of four. A line fills consecutive positions,
// so each column takes at most one micro-op from each port and we only rotate each
// port's four micro-ops onto the columns. Reads rotate the columns back to give the
// drain the oldest six in order.
module uoc_queue
  import uoc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 12
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [1:0]                      write_valid,
  input  logic [5:0]                      write_count,
  input  logic [2*LINE_BITS-1:0]          write_uops,
  input  logic                            clear,
  input  logic [2:0]                      drain_count,

  output logic [4:0]                      queued,
  output logic [RENAME_WIDTH*UOP_W-1:0]   head_uops
);

  // Storage is rounded up to whole rows. The selector still never lets more than
  // QUEUE_DEPTH micro-ops be queued or in flight for the thread.
  localparam int COLUMNS = LINE_UOPS;
  localparam int ROWS = (QUEUE_DEPTH + COLUMNS - 1) / COLUMNS;
  localparam int ENTRIES = ROWS * COLUMNS;
  localparam int ROW_W = $clog2(ROWS);

  // The read side sees every row that a row index can name. When ROWS is not a power of two,
  // the rows past the last read as zero, so pointer states that reset never reaches still
  // give a defined output.
  localparam int VIEW_ENTRIES = (2 ** ROW_W) * COLUMNS;

  logic [4:0] head;
  logic [4:0] tail;
  logic [UOP_W-1:0] entries [VIEW_ENTRIES];

  function automatic logic [4:0] wrap(input logic [5:0] position);
    return (position >= 6'(ENTRIES)) ? 5'(position - 6'(ENTRIES)) : position[4:0];
  endfunction

  // Line placement
  logic [2:0] first_count;
  logic [2:0] second_count;
  logic [3:0] written;
  logic [4:0] second_start;

  assign first_count = write_valid[0] ? write_count[2:0] : 3'd0;
  assign second_count = write_valid[1] ? write_count[5:3] : 3'd0;
  assign written = 4'(first_count) + 4'(second_count);
  assign second_start = wrap(6'(tail) + 6'(first_count));

  // Rotate each port's micro-ops onto the columns
  logic [1:0] first_index [COLUMNS];
  logic [1:0] second_index [COLUMNS];
  logic [UOP_W-1:0] first_column_uop [COLUMNS];
  logic [UOP_W-1:0] second_column_uop [COLUMNS];

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      first_index[column] = 2'(column) - tail[1:0];
      second_index[column] = 2'(column) - second_start[1:0];
      first_column_uop[column] = write_uops[UOP_W*first_index[column] +: UOP_W];
      second_column_uop[column] = write_uops[LINE_BITS + UOP_W*second_index[column] +: UOP_W];
    end
  end

  // Entry writes, one clock gate per entry
  logic [ENTRIES-1:0] first_hit;
  logic [ENTRIES-1:0] second_hit;
  logic [ENTRIES-1:0] entry_clk;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      first_hit[entry] = wrap(6'(entry) + 6'(ENTRIES) - 6'(tail)) < 5'(first_count);
      second_hit[entry] = wrap(6'(entry) + 6'(ENTRIES) - 6'(second_start)) < 5'(second_count);
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : storage
    uoc_clock_gate entry_gate (
      .clk         (clk),
      .enable      (first_hit[entry] | second_hit[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [UOP_W-1:0] value;

    always_ff @(posedge entry_clk[entry]) begin
      if (first_hit[entry]) begin
        value <= first_column_uop[entry % COLUMNS];
      end else begin
        value <= second_column_uop[entry % COLUMNS];
      end
    end

    assign entries[entry] = value;
  end

  for (genvar entry = ENTRIES; entry < VIEW_ENTRIES; entry++) begin : unused_rows
    assign entries[entry] = '0;
  end

  // The drain always takes min(queued, 6), so we form both outcomes here from registers,
  // and drain_count, which follows ren_ready late in the cycle, only picks one.
  logic drained;
  logic [2:0] available;
  logic [4:0] filled;

  assign drained = |drain_count;
  assign available = (queued >= 5'(RENAME_WIDTH)) ? 3'(RENAME_WIDTH) : queued[2:0];
  assign filled = queued + 5'(written);

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head <= 5'd0;
      tail <= 5'd0;
      queued <= 5'd0;
    end else begin
      if (drained) begin
        head <= wrap(6'(head) + 6'(available));
        queued <= filled - 5'(available);
      end else begin
        queued <= filled;
      end
      tail <= wrap(6'(tail) + 6'(written));
    end
  end

  // Oldest six in order
  logic [ROW_W-1:0] head_row;
  logic [ROW_W-1:0] near_row [COLUMNS];
  logic [ROW_W-1:0] far_row [COLUMNS];
  logic [UOP_W-1:0] near_uop [COLUMNS];
  logic [UOP_W-1:0] far_uop [COLUMNS];
  logic [1:0] slot_column [RENAME_WIDTH];

  function automatic logic [ROW_W-1:0] next_row(input logic [ROW_W-1:0] row);
    return (row == ROW_W'(ROWS - 1)) ? '0 : row + 1'b1;
  endfunction

  assign head_row = ROW_W'(head[4:2]);

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      near_row[column] = (2'(column) >= head[1:0]) ? head_row : next_row(head_row);
      far_row[column] = next_row(near_row[column]);
      near_uop[column] = entries[COLUMNS*near_row[column] + column];
      far_uop[column] = entries[COLUMNS*far_row[column] + column];
    end
    for (int slot = 0; slot < RENAME_WIDTH; slot++) begin
      slot_column[slot] = head[1:0] + 2'(slot);
      if (slot < COLUMNS) begin
        head_uops[UOP_W*slot +: UOP_W] = near_uop[slot_column[slot]];
      end else begin
        head_uops[UOP_W*slot +: UOP_W] = far_uop[slot_column[slot]];
      end
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    clear || (6'(queued) + 6'(written) <= 6'(QUEUE_DEPTH)))
    else $error("queue overflow");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !drained || (drain_count == available))
    else $error("drain count is not the available count");

endmodule
