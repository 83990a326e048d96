// Per-thread lookup state: in-flight reservations, halt, pending redirect, epoch and miss level.
// A granted line reserves four queue slots. The reservation shrinks when a short line's count
// is known in D and when its micro-ops are written at Q, and a flush or a squash drops all of
// it. Queued micro-ops plus reservations are the occupancy that the selector ranks and caps.
// A flush or a resume leaves a redirect of its kind pending until the thread's next grant, and a
// flush, which ranks higher, is never turned into a resume.
module uoc_thread_state
  import uoc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 12
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [2*THREADS-1:0]       granted_lines,
  input  logic [BANKS-1:0]           short_return_valid,
  input  logic [2*BANKS-1:0]         short_return_thread,
  input  logic [3*BANKS-1:0]         short_return_slots,
  input  logic [1:0]                 port_write,
  input  logic [3:0]                 port_thread,
  input  logic [5:0]                 port_count,
  input  logic [THREADS-1:0]         lkp_flush,
  input  logic [THREADS-1:0]         lkp_resume,
  input  logic [THREADS-1:0]         miss_decided,
  input  logic [THREADS-1:0]         squash,
  input  logic [THREADS-1:0]         lsu_l1_miss,
  input  logic [THREADS-1:0]         lsu_l2_miss,
  input  logic [5*THREADS-1:0]       queued,

  output logic [5*THREADS-1:0]       inflight,
  output logic [THREADS-1:0]         halt,
  output logic [2*THREADS-1:0]       redirect,
  output logic [EPOCH_W*THREADS-1:0] epoch,
  output logic [2*THREADS-1:0]       miss_level
);

  // Slots given back this cycle
  logic [5:0] returned [THREADS];

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      returned[t] = 6'd0;
      for (int b = 0; b < BANKS; b++) begin
        if (short_return_valid[b] && short_return_thread[2*b +: 2] == 2'(t)) begin
          returned[t] = returned[t] + {3'd0, short_return_slots[3*b +: 3]};
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (port_write[p] && port_thread[2*p +: 2] == 2'(t)) begin
          returned[t] = returned[t] + {3'd0, port_count[3*p +: 3]};
        end
      end
    end
  end

  // Reservations
  // The grant is added last because it arrives at the end of the selector's path.
  logic [5:0] remaining [THREADS];

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      remaining[t] = {1'b0, inflight[5*t +: 5]} - returned[t];
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (!rst_n || lkp_flush[t] || squash[t]) begin
        inflight[5*t +: 5] <= 5'd0;
      end else begin
        inflight[5*t +: 5] <= remaining[t][4:0] + {granted_lines[2*t +: 2], 2'b00};
      end
    end
  end

  // Halt, redirect and epoch
  // A flush wins over a miss decided in the same cycle, and a miss wins over a resume. A resume
  // leaves a pending flush as it is, and either one wins over the clear of a grant in its cycle.
  always_ff @(posedge clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (!rst_n) begin
        halt[t] <= 1'b0;
        redirect[2*t +: 2] <= REDIRECT_NONE;
        epoch[EPOCH_W*t +: EPOCH_W] <= '0;
      end else begin
        if (lkp_flush[t]) begin
          halt[t] <= 1'b0;
        end else if (miss_decided[t]) begin
          halt[t] <= 1'b1;
        end else if (lkp_resume[t]) begin
          halt[t] <= 1'b0;
        end
        if (lkp_flush[t]) begin
          redirect[2*t +: 2] <= REDIRECT_FLUSH;
        end else if (lkp_resume[t]) begin
          if (redirect[2*t +: 2] != REDIRECT_FLUSH) begin
            redirect[2*t +: 2] <= REDIRECT_RESUME;
          end
        end else if (granted_lines[2*t +: 2] != 2'd0) begin
          redirect[2*t +: 2] <= REDIRECT_NONE;
        end
        if (lkp_flush[t]) begin
          epoch[EPOCH_W*t +: EPOCH_W] <= epoch[EPOCH_W*t +: EPOCH_W] + 1'b1;
        end
      end
    end
  end

  // Miss level from the load-store unit
  always_ff @(posedge clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (!rst_n) begin
        miss_level[2*t +: 2] <= 2'd1;
      end else if (lsu_l2_miss[t]) begin
        miss_level[2*t +: 2] <= 2'd3;
      end else if (lsu_l1_miss[t]) begin
        miss_level[2*t +: 2] <= 2'd2;
      end else begin
        miss_level[2*t +: 2] <= 2'd1;
      end
    end
  end

  for (genvar t = 0; t < THREADS; t++) begin : gen_checks
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                     ({1'b0, inflight[5*t +: 5]} + {1'b0, queued[5*t +: 5]}) <= 6'(QUEUE_DEPTH))
      else $error("thread %0d occupancy exceeds the queue depth", t);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                     lkp_flush[t] || squash[t] || !remaining[t][5])
      else $error("thread %0d returned more slots than it reserved", t);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) redirect[2*t +: 2] != 2'd3)
      else $error("thread %0d holds an unknown redirect kind", t);
  end

endmodule
