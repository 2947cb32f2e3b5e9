// =====================================================================
// sge_ctl_fence.sv
// Fence release in acceptance order
// =====================================================================

module sge_ctl_fence
  import sge_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // First descriptors as they are queued
  input  logic                     assign_valid,
  input  logic [2:0]               assign_engine,
  input  logic                     assign_fence,
  input  logic [8*ENGINES-1:0]     engine_jobs,
  output logic [8*ENGINES-1:0]     assign_older,

  // Retired jobs
  input  logic                     retire_valid,
  input  logic [2:0]               retire_engine,
  input  logic [SEQ_W-1:0]         retire_seq,

  // Dispatch of fenced first descriptors
  output logic [ENGINES-1:0]       fence_go,
  input  logic                     dispatch_fenced,
  input  logic                     dispatch_word_valid,
  input  logic [DESC_W-1:0]        dispatch_word,

  // Released fenced job, for the read hold
  output logic [SEQ_W-1:0]         released_job
);

  localparam logic [SEQ_W-1:0] NO_JOB = '1;

  // ------------------------------------------------------------------
  // Open jobs per engine
  // ------------------------------------------------------------------
  // An engine completes its jobs in the order they were assigned, so
  // the open jobs of one engine that were accepted before the newest
  // fenced job are its oldest ones. Per engine, `older` counts them. A
  // fenced job stores in its queue word, per engine, the open jobs
  // accepted since the fenced job before it, and they become older.
  // `owed` adds those counts when the fenced job is dispatched and
  // subtracts every older job that retires. Fenced jobs are dispatched
  // in acceptance order, so the one dispatched last has no open job
  // ahead of it once no engine owes one. A retirement ahead of the
  // counts makes `owed` negative until the next fenced job brings them.
  // Up to 128 fenced jobs not yet dispatched can each count 252 jobs of
  // one engine, so `owed` has 16 bits.
  logic [7:0]         older [ENGINES];
  logic signed [15:0] owed  [ENGINES];
  logic [ENGINES-1:0] clear;
  logic               apply;
  logic               arrived;
  logic [8*ENGINES-1:0] arrived_older;

  // The counts are registered off the queue's read data before the sum
  assign arrived = dispatch_word_valid && dispatch_word[168] && dispatch_word[170];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply <= 1'b0;
    end else begin
      apply <= arrived;
    end
  end

  always_ff @(posedge clk) begin
    if (arrived) begin
      arrived_older <= dispatch_word[246:183];
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      logic here;
      here                   = retire_valid && retire_engine == 3'(e);
      assign_older[8*e +: 8] = engine_jobs[8*e +: 8] - older[e] - 8'(here && older[e] == '0);
      clear[e]               = owed[e] <= 0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        older[e] <= '0;
        owed[e]  <= '0;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        logic from_older;

        from_older = retire_valid && retire_engine == 3'(e) && older[e] != '0;
        if (assign_valid && assign_fence) begin
          older[e] <= older[e] - 8'(from_older) + assign_older[8*e +: 8];
        end else begin
          older[e] <= older[e] - 8'(from_older);
        end

        owed[e] <= owed[e] - 16'(from_older)
                   + (apply ? $signed({8'd0, arrived_older[8*e +: 8]}) : 16'sd0);
      end
    end
  end

  // ------------------------------------------------------------------
  // Fenced jobs in acceptance order
  // ------------------------------------------------------------------
  // The engine of every fenced job not yet dispatched, oldest first. A
  // fenced first descriptor is dispatched only when it heads this FIFO
  // and the one dispatched before it has been released, so at most one
  // fenced job is dispatched and not released. Each entry has its
  // descriptor in the queue, so 128 entries are enough.
  logic       order_valid;
  logic [2:0] order_engine;
  logic       order_full;
  logic       busy;
  logic       applied;
  logic       retired_early;
  logic       retired_now;
  logic       release_now;
  logic [SEQ_W-1:0] released_seq;

  sge_ctl_fifo #(
    .WIDTH (3),
    .DEPTH (QUEUE_ENTRIES)
  ) u_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (1'b0),
    .push       (assign_valid && assign_fence),
    .push_data  (assign_engine),
    .pop        (dispatch_fenced),
    .head_valid (order_valid),
    .head_data  (order_engine),
    .full       (order_full)
  );

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      fence_go[e] = order_valid && order_engine == 3'(e) && !busy;
    end
  end

  assign release_now = busy && applied && (&clear);

  // A mesh_clk reset can abort a fenced job whose records have all been
  // sent, and it then retires before its release. Its number is free by
  // then, so the release shows NO_JOB instead.
  assign retired_now = busy && (apply || applied) && retire_valid && retire_seq == released_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_early <= 1'b0;
    end else if (release_now) begin
      retired_early <= 1'b0;
    end else if (retired_now) begin
      retired_early <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      applied <= 1'b0;
    end else begin
      if (dispatch_fenced) begin
        busy <= 1'b1;
      end else if (release_now) begin
        busy <= 1'b0;
      end
      if (apply) begin
        applied <= 1'b1;
      end else if (release_now) begin
        applied <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrived) begin
      released_seq <= dispatch_word[182:175];
    end
  end

  // One fenced job in the dispatch pipeline at a time
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(arrived && (!busy || apply || applied)));
      assert (!(dispatch_fenced && busy));
      assert (!(assign_valid && assign_fence && order_full && !dispatch_fenced));
    end
  end

  // ------------------------------------------------------------------
  // Released job
  // ------------------------------------------------------------------
  // Shown from its release until it retires, then NO_JOB, which is
  // never handed out. Its number is handed out again no earlier than
  // two cycles after the retirement, and reaches the scheduler later
  // still, so no new job can match a stale value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_job <= NO_JOB;
    end else if (release_now) begin
      released_job <= (retired_early || retired_now) ? NO_JOB : released_seq;
    end else if (retire_valid && retire_seq == released_job) begin
      released_job <= NO_JOB;
    end
  end

endmodule
