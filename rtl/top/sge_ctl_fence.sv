// =====================================================================
// sge_ctl_fence.sv
// Job number map, set-aside jobs and oldest open job
// =====================================================================

module sge_ctl_fence
  import sge_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Retired jobs
  input  logic             retire_valid,
  input  logic [SEQ_W-1:0] retire_seq,

  // Numbers handed out by the ingress
  input  logic             number_valid,
  input  logic [SEQ_W-1:0] number_seq,
  input  logic             number_fence,
  input  logic [SEQ_W-1:0] search_seq,
  input  logic             numbers_full,
  output logic             search_held,
  output logic             search_blocked,

  // Oldest open job, for fence release
  output logic [SEQ_W-1:0] oldest
);

  localparam int               LISTED = 2;
  localparam int               FENCES = 4;
  localparam logic [SEQ_W-1:0] NO_JOB = '1;

  // ------------------------------------------------------------------
  // Number map
  // ------------------------------------------------------------------
  // The window runs from the base to the last number handed out. Each
  // number has two bits:
  //
  //   held  aside
  //   0     0      free, or an open job inside the window
  //   1     0      retired, free once the base has passed it
  //   1     1      open job set aside
  //
  // The search skips held numbers, so the number of a set-aside job
  // leaves a hole that the base steps over, and the number of a job that
  // retired after it was set aside is skipped once more and cleared when
  // the base passes it. NO_JOB is never handed out, so it can stand for
  // the oldest job when no open job may be released.
  logic [255:0]     held;
  logic [255:0]     aside;
  logic [SEQ_W-1:0] base;
  logic [SEQ_W-1:0] window_end;
  logic             any_aside;

  assign search_held = held[search_seq] || (search_seq == NO_JOB);
  assign any_aside   = |aside;

  // ------------------------------------------------------------------
  // Set-aside jobs
  // ------------------------------------------------------------------
  // The first LISTED jobs set aside are kept in order, so that a fenced
  // one among them is released exactly when it is the oldest open job.
  // Beyond them a job is set aside only if it is not fenced, and without
  // its order. The list then takes no new entry until no set-aside job
  // is open, because those jobs are older than any set aside after them.
  logic [LISTED-1:0] list_valid;
  logic [LISTED-1:0] list_open;
  logic [SEQ_W-1:0]  list_seq [LISTED];
  logic [LISTED-1:0] list_hit;
  logic              loose;

  always_comb begin
    for (int k = 0; k < LISTED; k++) begin
      list_hit[k] = retire_valid && list_valid[k] && list_open[k] && list_seq[k] == retire_seq;
    end
  end

  // ------------------------------------------------------------------
  // Fenced numbers ahead of the base
  // ------------------------------------------------------------------
  // A fenced number that finds no room is not kept. Every job at the base
  // then counts as fenced until the base has passed that number. Entries
  // leave a cycle after the base has passed them, so the second entry is
  // compared as well.
  logic [FENCES-1:0] fence_valid;
  logic [SEQ_W-1:0]  fence_seq [FENCES];
  logic              fence_lost;
  logic [SEQ_W-1:0]  fence_lost_seq;
  logic              base_fenced;

  assign base_fenced = fence_lost || (fence_valid[0] && fence_seq[0] == base)
                       || (fence_valid[1] && fence_seq[1] == base);

  // ------------------------------------------------------------------
  // Base step
  // ------------------------------------------------------------------
  // The base passes one number per cycle. A job still open at the base is
  // set aside only when the search has come round to the base and the
  // ingress is short of numbers. The search stops one short of the base,
  // so that a full window never looks empty. The set-aside decision is
  // made beside the map lookup and qualified after it, so the lookup
  // feeds only the step and the written bits. The list entry is
  // written a cycle later. Set-asides are at least two cycles apart,
  // because the search must step once more after the base has moved, so
  // the entry is in place before the next decision.
  logic base_empty;
  logic base_held;
  logic short;
  logic take_listed;
  logic take_loose;
  logic set_aside;
  logic pass;
  logic base_keep;
  logic push_valid;
  logic [SEQ_W-1:0] push_seq;
  logic [SEQ_W-1:0] base_passed;
  logic             passed;

  assign base_empty     = (base == window_end);
  assign base_held      = held[base] || (base == NO_JOB);
  assign search_blocked = (search_seq + 1'b1 == base);

  assign short       = search_blocked && !numbers_full && (base != NO_JOB)
                       && !(retire_valid && retire_seq == base);
  assign take_listed = short && !loose && !list_valid[LISTED-1];
  assign take_loose  = short && !take_listed && !base_fenced;
  assign set_aside   = take_listed || take_loose;
  assign pass        = !base_empty && (base_held || set_aside);
  assign base_keep   = aside[base] || (set_aside && !base_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held  <= '0;
      aside <= '0;
    end else begin
      if (pass) begin
        held[base]  <= base_keep;
        aside[base] <= base_keep;
      end
      if (retire_valid) begin
        held[retire_seq]  <= 1'b1;
        aside[retire_seq] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base       <= '0;
      window_end <= '0;
      push_valid <= 1'b0;
      loose      <= 1'b0;
      passed     <= 1'b0;
    end else begin
      if (pass) begin
        base <= base + 1'b1;
      end
      if (number_valid) begin
        window_end <= number_seq + 1'b1;
      end
      push_valid <= take_listed && !base_held;
      loose      <= (take_loose && !base_held) || (loose && any_aside);
      passed     <= pass;
    end
  end

  always_ff @(posedge clk) begin
    push_seq    <= base;
    base_passed <= base;
  end

  // ------------------------------------------------------------------
  // List updates
  // ------------------------------------------------------------------
  logic [LISTED-1:0] list_valid_new;
  logic [LISTED-1:0] list_open_new;
  logic [SEQ_W-1:0]  list_seq_new [LISTED];

  always_comb begin
    logic placed;

    list_valid_new = list_valid;
    list_open_new  = list_open & ~list_hit;
    for (int k = 0; k < LISTED; k++) begin
      list_seq_new[k] = list_seq[k];
    end

    // Closed head leaves
    if (list_valid[0] && !list_open_new[0]) begin
      for (int k = 0; k < LISTED - 1; k++) begin
        list_valid_new[k] = list_valid_new[k+1];
        list_open_new[k]  = list_open_new[k+1];
        list_seq_new[k]   = list_seq_new[k+1];
      end
      list_valid_new[LISTED-1] = 1'b0;
    end

    // New entry behind the last
    placed = !push_valid;
    for (int k = 0; k < LISTED; k++) begin
      if (!placed && !list_valid_new[k]) begin
        list_valid_new[k] = 1'b1;
        list_open_new[k]  = !(retire_valid && retire_seq == push_seq);
        list_seq_new[k]   = push_seq;
        placed            = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= '0;
      list_open  <= '0;
    end else begin
      list_valid <= list_valid_new;
      list_open  <= list_open_new;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LISTED; k++) begin
      list_seq[k] <= list_seq_new[k];
    end
  end

  // ------------------------------------------------------------------
  // Fenced number updates
  // ------------------------------------------------------------------
  logic [FENCES-1:0] fence_valid_new;
  logic [SEQ_W-1:0]  fence_seq_new [FENCES];
  logic              fence_keep;

  always_comb begin
    logic placed;

    fence_valid_new = fence_valid;
    for (int k = 0; k < FENCES; k++) begin
      fence_seq_new[k] = fence_seq[k];
    end

    if (passed && fence_valid[0] && fence_seq[0] == base_passed) begin
      for (int k = 0; k < FENCES - 1; k++) begin
        fence_valid_new[k] = fence_valid_new[k+1];
        fence_seq_new[k]   = fence_seq_new[k+1];
      end
      fence_valid_new[FENCES-1] = 1'b0;
    end

    fence_keep = number_valid && number_fence && !fence_valid_new[FENCES-1];
    placed     = !fence_keep;
    for (int k = 0; k < FENCES; k++) begin
      if (!placed && !fence_valid_new[k]) begin
        fence_valid_new[k] = 1'b1;
        fence_seq_new[k]   = number_seq;
        placed             = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_valid <= '0;
      fence_lost  <= 1'b0;
    end else begin
      fence_valid <= fence_valid_new;
      if (number_valid && number_fence && !fence_keep) begin
        fence_lost <= 1'b1;
      end else if (passed && fence_lost_seq == base_passed) begin
        fence_lost <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < FENCES; k++) begin
      fence_seq[k] <= fence_seq_new[k];
    end
    if (number_valid && number_fence && !fence_keep) begin
      fence_lost_seq <= number_seq;
    end
  end

  // ------------------------------------------------------------------
  // Oldest open job
  // ------------------------------------------------------------------
  // Registered, so the scheduler's fence compare starts at a flop. A
  // closed list head, or open jobs set aside beyond the list, show
  // NO_JOB, which releases no fence.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= '0;
    end else if (list_valid[0]) begin
      oldest <= list_open[0] ? list_seq[0] : NO_JOB;
    end else begin
      oldest <= any_aside ? NO_JOB : base;
    end
  end

endmodule
