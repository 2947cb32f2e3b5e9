// =====================================================================
// sge_ctl_queue.sv
// Descriptor queue: banks, free list, per-engine lists
// =====================================================================

module sge_ctl_queue
  import sge_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Enqueue from the ingress buffer
  input  logic               in_valid,
  input  logic [171:0]       in_data,
  input  logic [SEQ_W-1:0]   in_seq,
  output logic               in_take,
  input  logic               choice_valid,
  input  logic [2:0]         choice,
  output logic               assign_valid,
  output logic [2:0]         assign_engine,
  output logic               assign_fence,
  input  logic [8*ENGINES-1:0] assign_older,
  output logic [7:0]         free_entries,

  // Scheduler walk
  input  logic               walk_valid,
  input  logic [2:0]         walk_engine,
  output logic               walk_grant,
  output logic               walk_word_valid,
  output logic [2:0]         walk_word_engine,
  output logic [6:0]         walk_word_index,
  output logic [DESC_W-1:0]  walk_word,
  input  logic               walk_done_valid,
  input  logic [2:0]         walk_done_engine,
  input  logic [6:0]         walk_done_index,
  input  logic               walk_done_skip,
  output logic [ENGINES-1:0] unwalked_any,

  // Dispatch, chosen a cycle before the read
  input  logic [2:0]         dispatch_pick,
  input  logic               dispatch_valid,
  input  logic [2:0]         dispatch_engine,
  output logic               dispatch_resume,
  output logic               dispatch_word_valid,
  output logic [2:0]         dispatch_word_engine,
  output logic [DESC_W-1:0]  dispatch_word,
  output logic               dispatch_word_skip,
  output logic [ENGINES-1:0] walked_any,
  output logic [ENGINES-1:0] head_fenced,

  // Flush
  input  logic               rewind
);

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------
  logic [6:0] head     [ENGINES];
  logic [6:0] walk     [ENGINES];
  logic [6:0] tail     [ENGINES];
  logic [7:0] queued   [ENGINES];
  logic [7:0] unwalked [ENGINES];
  logic [7:0] walked   [ENGINES];
  logic [6:0] next_entry [QUEUE_ENTRIES];
  logic [QUEUE_ENTRIES-1:0] skip_bit;
  logic [QUEUE_ENTRIES-1:0] resume_bit;
  logic [QUEUE_ENTRIES-1:0] next_fenced;
  logic [2:0] job_engine;
  logic       assigned_last;

  // ------------------------------------------------------------------
  // Free list
  // ------------------------------------------------------------------
  // Entries are first handed out in index order, then from the FIFO of
  // freed indices, so the FIFO needs no initial contents.
  logic [7:0] fresh;
  logic       recycled_valid;
  logic [6:0] recycled_index;
  logic [6:0] alloc_index;
  logic       recycled_full;
  logic       alloc_valid;
  logic       enqueue;
  logic [6:0] head_ptr;
  logic [6:0] walk_ptr;

  assign alloc_valid = !fresh[7] || recycled_valid;
  assign alloc_index = fresh[7] ? recycled_index : fresh[6:0];

  sge_ctl_fifo #(
    .WIDTH (7),
    .DEPTH (QUEUE_ENTRIES)
  ) u_recycled (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (1'b0),
    .push       (dispatch_valid),
    .push_data  (head_ptr),
    .pop        (enqueue && fresh[7]),
    .head_valid (recycled_valid),
    .head_data  (recycled_index),
    .full       (recycled_full)
  );

  // At most 128 indices can be free at once
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(dispatch_valid && recycled_full));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh        <= '0;
      free_entries <= 8'd128;
    end else begin
      if (enqueue && !fresh[7]) begin
        fresh <= fresh + 1'b1;
      end
      free_entries <= free_entries - 8'(enqueue) + 8'(dispatch_valid);
    end
  end

  // ------------------------------------------------------------------
  // Bank arbitration: dispatch, then walk, then enqueue
  // ------------------------------------------------------------------
  logic       first;
  logic [2:0] target;
  logic       dispatch_bank;
  logic       walk_bank;
  logic       enqueue_ready;

  // The head index is taken when the engine is chosen: the head of an
  // engine with a walked entry moves only by its own dispatch.
  always_ff @(posedge clk) begin
    head_ptr <= head[dispatch_pick];
  end

  assign walk_ptr      = walk[walk_engine];
  assign dispatch_bank = head_ptr[0];
  assign walk_bank     = walk_ptr[0];
  assign walk_grant    = walk_valid && !(dispatch_valid && dispatch_bank == walk_bank);

  assign first         = in_data[168];
  assign target        = first ? choice : job_engine;
  assign enqueue_ready = in_valid && alloc_valid
                         && (!first || (choice_valid && !assigned_last));
  assign enqueue       = enqueue_ready
                         && !(dispatch_valid && dispatch_bank == alloc_index[0])
                         && !(walk_grant && walk_bank == alloc_index[0]);
  assign in_take       = enqueue;
  assign assign_valid  = enqueue && first;
  assign assign_engine = choice;
  assign assign_fence  = assign_valid && in_data[170];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_engine    <= '0;
      assigned_last <= 1'b0;
    end else begin
      assigned_last <= assign_valid;
      if (assign_valid) begin
        job_engine <= choice;
      end
    end
  end

  // ------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------
  logic [DESC_W-1:0] stored_word;
  logic [DESC_W-1:0] bank_data [2];

  // A fenced first descriptor also stores the fence tracker's counts of
  // the jobs ahead of it, 8 bits per engine
  assign stored_word = {9'd0, assign_older, in_seq, target, in_data};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       use_dispatch;
    logic       use_walk;
    logic       use_enqueue;
    logic [5:0] row;

    assign use_dispatch = dispatch_valid && dispatch_bank == b[0];
    assign use_walk     = walk_grant && walk_bank == b[0];
    assign use_enqueue  = enqueue && alloc_index[0] == b[0];
    assign row          = use_dispatch ? head_ptr[6:1]
                        : use_walk     ? walk_ptr[6:1]
                        :                alloc_index[6:1];

    sge_desc_ram u_ram (
      .clk        (clk),
      .enable     (use_dispatch || use_walk || use_enqueue),
      .write      (use_enqueue),
      .row        (row),
      .write_data (stored_word),
      .read_data  (bank_data[b])
    );
  end

  // ------------------------------------------------------------------
  // Read returns
  // ------------------------------------------------------------------
  logic       dispatch_read_bank;
  logic [6:0] dispatch_read_index;
  logic       walk_read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_word_valid <= 1'b0;
      walk_word_valid     <= 1'b0;
    end else begin
      dispatch_word_valid <= dispatch_valid;
      walk_word_valid     <= walk_grant;
    end
  end

  always_ff @(posedge clk) begin
    dispatch_read_bank   <= dispatch_bank;
    dispatch_read_index  <= head_ptr;
    dispatch_word_engine <= dispatch_engine;
    walk_read_bank       <= walk_bank;
    walk_word_index      <= walk_ptr;
    walk_word_engine     <= walk_engine;
  end

  assign dispatch_word      = bank_data[dispatch_read_bank];
  assign dispatch_word_skip = skip_bit[dispatch_read_index];
  assign walk_word          = bank_data[walk_read_bank];
  assign dispatch_resume    = dispatch_valid && resume_bit[head_ptr];

  // ------------------------------------------------------------------
  // Entry bits and links
  // ------------------------------------------------------------------
  logic [6:0] head_follow;
  logic [6:0] walk_follow;

  assign head_follow = next_entry[head_ptr];
  assign walk_follow = next_entry[walk_ptr];

  // Each link also keeps whether the entry it points to is a fenced
  // first descriptor, so that the head's fence flag follows the head
  always_ff @(posedge clk) begin
    if (enqueue && queued[target] != '0) begin
      next_entry[tail[target]]  <= alloc_index;
      next_fenced[tail[target]] <= first && in_data[170];
    end
    if (enqueue) begin
      resume_bit[alloc_index] <= first && in_data[171];
    end
    if (walk_done_valid) begin
      skip_bit[walk_done_index] <= walk_done_skip;
    end
  end

  // ------------------------------------------------------------------
  // Per-engine lists
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        head[e]        <= '0;
        head_fenced[e] <= 1'b0;
        walk[e]        <= '0;
        tail[e]        <= '0;
        queued[e]      <= '0;
        unwalked[e]    <= '0;
        walked[e]      <= '0;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        logic       add;
        logic       send;
        logic       step;
        logic       done;
        logic [6:0] head_new;
        logic [7:0] queued_new;

        add  = enqueue && target == 3'(e);
        send = dispatch_valid && dispatch_engine == 3'(e);
        step = walk_grant && walk_engine == 3'(e);
        done = walk_done_valid && walk_done_engine == 3'(e);

        head_new = head[e];
        if (add && (queued[e] == '0 || (send && queued[e] == 8'd1))) begin
          head_new       = alloc_index;
          head_fenced[e] <= first && in_data[170];
        end else if (send) begin
          head_new       = head_follow;
          head_fenced[e] <= next_fenced[head_ptr];
        end
        queued_new = queued[e] + 8'(add) - 8'(send);

        head[e]   <= head_new;
        queued[e] <= queued_new;
        if (add) begin
          tail[e] <= alloc_index;
        end

        // A rewind points the walk back at the first entry not yet sent
        if (rewind) begin
          walk[e]     <= head_new;
          unwalked[e] <= queued_new;
          walked[e]   <= '0;
        end else begin
          if (add && (unwalked[e] == '0 || (step && unwalked[e] == 8'd1))) begin
            walk[e] <= alloc_index;
          end else if (step) begin
            walk[e] <= walk_follow;
          end
          unwalked[e] <= unwalked[e] + 8'(add) - 8'(step);
          walked[e]   <= walked[e] + 8'(done) - 8'(send);
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      unwalked_any[e] = (unwalked[e] != '0);
      walked_any[e]   = (walked[e] != '0);
    end
  end

endmodule
