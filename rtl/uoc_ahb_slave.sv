// AHB-Lite slave on the fabric clock, with the fabric copy of CONTROL.
// ID, STATUS and CONTROL are answered here with no wait state, and a CONTROL write
// updates the fabric copy at once and marks an update pending. One transfer at a time
// crosses to the core: a pending CONTROL update first, then a waiting counter read,
// whose data phase ends when the acknowledge returns. While the core is in reset,
// writes and counter reads get ERROR, and CONTROL is sent again once it leaves reset.
module uoc_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [6:0]  hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        request_toggle,
  output logic        request_write,
  output logic [2:0]  request_index,
  output logic [6:0]  request_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] snapshot,
  input  logic        core_in_reset
);

  localparam logic [31:0] ID_VALUE = 32'h554F_4301;
  localparam logic [6:0] CONTROL_DEFAULT = 7'h7F;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  // The state bits are hresp and hreadyout themselves
  typedef enum logic [1:0] {
    WAIT         = 2'b00,
    READY        = 2'b01,
    ERROR_FIRST  = 2'b10,
    ERROR_SECOND = 2'b11
  } state_t;

  state_t state;

  assign hresp = state[1];
  assign hreadyout = state[0];

  // Crossings from the core
  logic acknowledge_sync;
  logic core_reset_sync;
  logic core_reset_seen;

  uoc_sync acknowledge_synchronizer (
    .clk      (clk),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_sync)
  );

  uoc_sync reset_flag_synchronizer (
    .clk      (clk),
    .async_in (core_in_reset),
    .sync_out (core_reset_sync)
  );

  // Address phase decode
  logic accept;
  logic [9:0] word;
  logic word_access;
  logic is_id;
  logic is_control;
  logic is_status;
  logic is_counter;
  logic legal;
  logic needs_core;

  assign accept = hsel && ((htrans == TRANS_NONSEQ) || (htrans == TRANS_SEQ)) && hready && hreadyout;
  assign word = haddr[11:2];
  assign word_access = (haddr[1:0] == 2'b00) && (hsize == 3'b010);
  assign is_id = word == 10'd0;
  assign is_control = word == 10'd1;
  assign is_status = word == 10'd2;
  assign is_counter = (word >= 10'd4) && (word <= 10'd11);
  assign legal = word_access && (hwrite ? is_control : (is_id || is_control || is_status || is_counter));
  assign needs_core = hwrite || is_counter;

  // Channel to the core
  logic [6:0] control;
  logic control_data_phase;
  logic update_pending;
  logic read_launched;
  logic in_flight;
  logic launch_update;
  logic launch_read;
  logic read_done;
  logic [2:0] access_index;

  assign in_flight = acknowledge_sync != request_toggle;
  assign launch_update = !in_flight && update_pending && !core_reset_sync;
  assign launch_read = !in_flight && !update_pending && (state == WAIT) && !read_launched && !core_reset_sync;
  assign read_done = (state == WAIT) && read_launched && !in_flight;

  // The payload resets to a CONTROL transfer of the defaults, because the core takes the
  // toggle's return to zero as a new request when its acknowledge was left at one. A transfer
  // in flight to a running core keeps its toggle and payload through reset, so the core never
  // captures a payload that is changing. The defaults stay pending and follow once it is
  // answered. While the core is in reset it captures nothing, and the reset then acts at once,
  // which also gives the channel a defined state at power-up.
  //
  // Once the core is seen in reset, the toggle drops back to zero with the defaults as payload,
  // the same request that the fabric reset leaves. The core's acknowledge holds through its
  // reset. If it was left at one, the core answers this request as it leaves reset and loads
  // 0x7F, the copy it already holds, never an older payload. A transfer in flight is dropped
  // that way, and CONTROL goes again once the core is seen out of reset. A fabric reset in
  // that window leaves the same request, so it is harmless.
  logic hold_transfer;

  assign hold_transfer = in_flight && !core_reset_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!hold_transfer) begin
        request_toggle <= 1'b0;
        request_write <= 1'b1;
        request_index <= 3'd0;
        request_data <= CONTROL_DEFAULT;
      end
    end else if (core_reset_sync) begin
      request_toggle <= 1'b0;
      request_write <= 1'b1;
      request_index <= 3'd0;
      request_data <= CONTROL_DEFAULT;
    end else if (launch_update) begin
      request_toggle <= !request_toggle;
      request_write <= 1'b1;
      request_data <= control;
    end else if (launch_read) begin
      request_toggle <= !request_toggle;
      request_write <= 1'b0;
      request_index <= access_index;
    end
  end

  // Fabric copy of CONTROL, written in the data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= CONTROL_DEFAULT;
      control_data_phase <= 1'b0;
      update_pending <= 1'b1;
      core_reset_seen <= 1'b0;
    end else begin
      control_data_phase <= accept && legal && hwrite && !core_reset_sync;
      if (control_data_phase) begin
        control <= hwdata;
      end
      if (control_data_phase || (core_reset_seen && !core_reset_sync)) begin
        update_pending <= 1'b1;
      end else if (launch_update) begin
        update_pending <= 1'b0;
      end
      core_reset_seen <= core_reset_sync;
    end
  end

  // Transfer state
  always_ff @(posedge clk) begin
    if (accept) begin
      access_index <= {haddr[5], haddr[3:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= READY;
      read_launched <= 1'b0;
    end else begin
      case (state)
        WAIT: begin
          if (core_reset_sync) begin
            state <= ERROR_FIRST;
          end else if (read_done) begin
            state <= READY;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          if (accept && (!legal || (needs_core && core_reset_sync))) begin
            state <= ERROR_FIRST;
          end else if (accept && is_counter && !hwrite) begin
            state <= WAIT;
          end else begin
            state <= READY;
          end
        end
      endcase
      if (launch_read) begin
        read_launched <= 1'b1;
      end else if (state != WAIT) begin
        read_launched <= 1'b0;
      end
    end
  end

  // Read data, zero outside the data phase of an OKAY read. A read in the data phase of
  // a CONTROL write returns the value being written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrdata <= 32'd0;
    end else if (accept && legal && !hwrite && !is_counter) begin
      if (is_id) begin
        hrdata <= ID_VALUE;
      end else if (is_control) begin
        hrdata <= {25'd0, control_data_phase ? hwdata : control};
      end else begin
        hrdata <= {30'd0, control_data_phase || update_pending || (in_flight && request_write) || core_reset_sync,
                   core_reset_sync};
      end
    end else if (read_done && !core_reset_sync) begin
      hrdata <= snapshot;
    end else begin
      hrdata <= 32'd0;
    end
  end

endmodule
