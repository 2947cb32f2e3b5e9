// =====================================================================
// sge_ctl_sched.sv
// Read scheduler: walk, fragment slots, request issue
// =====================================================================

module sge_ctl_sched
  import sge_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hold,
  input  logic [ENGINES-1:0]     stop_next,
  input  logic [ENGINES-1:0]     fence_pending,

  // Queue walk
  input  logic [ENGINES-1:0]     unwalked_any,
  output logic                   walk_valid,
  output logic [2:0]             walk_engine,
  input  logic                   walk_grant,
  input  logic                   walk_word_valid,
  input  logic [2:0]             walk_word_engine,
  input  logic [6:0]             walk_word_index,
  input  logic [DESC_W-1:0]      walk_word,
  output logic                   walk_done_valid,
  output logic [2:0]             walk_done_engine,
  output logic [6:0]             walk_done_index,
  output logic                   walk_done_skip,

  // Fences and faults
  input  logic [SEQ_W-1:0]       released_job,
  input  logic                   fault_valid,
  input  logic [2:0]             fault_engine,
  input  logic [SEQ_W-1:0]       fault_seq,

  // Reservations
  input  logic                   release_valid,
  input  logic [2:0]             release_engine,

  // Requests
  output logic                   rd_req_valid,
  input  logic                   rd_req_ready,
  output logic [BEAT_ADDR_W-1:0] rd_req_addr,
  output logic                   owner_push,
  output logic [2:0]             owner_engine,
  output logic [SEQ_W-1:0]       owner_seq
);

  localparam int SLOTS = 3;

  // ------------------------------------------------------------------
  // Fragment slots, three per engine, slot 0 is being read
  // ------------------------------------------------------------------
  logic [BEAT_ADDR_W-1:0] slot_addr  [ENGINES][SLOTS];
  logic [11:0]            slot_beats [ENGINES][SLOTS];
  logic [SEQ_W-1:0]       slot_seq   [ENGINES][SLOTS];
  logic                   slot_hold  [ENGINES][SLOTS];
  logic [1:0]             slot_count [ENGINES];
  logic [1:0]             pending    [ENGINES];

  // ------------------------------------------------------------------
  // Fence wait after a rewind
  // ------------------------------------------------------------------
  // A rewind restarts each walk at the engine's first record not yet
  // sent. Where that record lies inside a fenced job whose first record
  // has been sent, the rest of the job carries no fence bit, so the walk
  // of that engine waits for the job's release instead.
  logic [ENGINES-1:0] fence_wait;
  logic [ENGINES-1:0] fence_wait_next;

  assign fence_wait_next = hold ? fence_pending : (fence_wait & fence_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_wait <= '0;
    end else begin
      fence_wait <= fence_wait_next;
    end
  end

  // ------------------------------------------------------------------
  // Stop terms
  // ------------------------------------------------------------------
  // Each is the flush hold or the engine's CONTROL.hold in this cycle,
  // and for the walk also its fence wait, taken from registers.
  logic [ENGINES-1:0] read_stop;
  logic [ENGINES-1:0] walk_stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stop <= '0;
      walk_stop <= '0;
    end else begin
      read_stop <= stop_next;
      walk_stop <= stop_next | fence_wait_next;
    end
  end

  // ------------------------------------------------------------------
  // Walk choice
  // ------------------------------------------------------------------
  logic [ENGINES-1:0] walk_request;
  logic [ENGINES-1:0] walk_pick;
  logic [2:0]         walk_pick_index;
  logic               walk_pick_any;
  logic               walk_load;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      walk_request[e] = unwalked_any[e] && !walk_stop[e]
                        && !(walk_valid && walk_engine == 3'(e))
                        && (3'(slot_count[e]) + 3'(pending[e]) < 3'(SLOTS));
    end
  end

  assign walk_load = !walk_valid || walk_grant;

  sge_ctl_arbiter #(
    .N (ENGINES)
  ) u_walk_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (walk_request),
    .advance     (walk_load),
    .grant       (walk_pick),
    .grant_index (walk_pick_index),
    .any         (walk_pick_any)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      walk_valid  <= 1'b0;
      walk_engine <= '0;
    end else if (walk_load) begin
      walk_valid  <= walk_pick_any;
      walk_engine <= walk_pick_index;
    end
  end

  // ------------------------------------------------------------------
  // Walked descriptor, registered from the bank
  // ------------------------------------------------------------------
  logic                   word_valid;
  logic [2:0]             word_engine;
  logic [6:0]             word_index;
  logic [BEAT_ADDR_W-1:0] word_addr;
  logic [11:0]            word_beats;
  logic [SEQ_W-1:0]       word_seq;
  logic                   word_first;
  logic                   word_last;
  logic                   word_fence;
  logic [4:0]             word_offset;
  logic [15:0]            word_length;

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= walk_word_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_engine <= walk_word_engine;
    word_index  <= walk_word_index;
    word_addr   <= walk_word[47:5];
    word_offset <= walk_word[4:0];
    word_length <= walk_word[63:48];
    word_seq    <= walk_word[182:175];
    word_first  <= walk_word[168];
    word_last   <= walk_word[169];
    word_fence  <= walk_word[170];
  end

  // Beats of the fragment, from its first lane and length
  assign word_beats = 12'(({12'd0, word_offset} + {1'b0, word_length} + 17'd31) >> 5);

  // ------------------------------------------------------------------
  // Fault skip
  // ------------------------------------------------------------------
  // A fault beat of the job still being walked stops its walk: the
  // rest of its descriptors go to the engine as records without data.
  logic [ENGINES-1:0] walk_open;
  logic [SEQ_W-1:0]   walk_seq [ENGINES];
  logic [ENGINES-1:0] skip_mode;
  logic [ENGINES-1:0] fault_match;
  logic               skip_now;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      fault_match[e] = fault_valid && fault_engine == 3'(e) && walk_open[e]
                       && walk_seq[e] == fault_seq;
    end
  end

  assign skip_now         = skip_mode[word_engine] || fault_match[word_engine];
  assign walk_done_valid  = word_valid;
  assign walk_done_engine = word_engine;
  assign walk_done_index  = word_index;
  assign walk_done_skip   = skip_now;

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      walk_open <= '0;
      skip_mode <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        walk_seq[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (word_valid && word_engine == 3'(e)) begin
          walk_open[e] <= !word_last;
          walk_seq[e]  <= word_seq;
          skip_mode[e] <= skip_now && !word_last;
        end else if (fault_match[e]) begin
          skip_mode[e] <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Request issue
  // ------------------------------------------------------------------
  logic [7:0]         reserved;
  logic [6:0]         inflight [ENGINES];
  logic [ENGINES-1:0] issue_request;
  logic [ENGINES-1:0] issue_pick;
  logic [2:0]         issue_index;
  logic               issue_any;
  logic               issue;
  logic               port_free;

  assign port_free = !rd_req_valid || rd_req_ready;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      issue_request[e] = (slot_count[e] != '0) && !slot_hold[e][0]
                         && (inflight[e] < 7'(READ_CAP)) && !read_stop[e];
    end
  end

  sge_ctl_arbiter #(
    .N (ENGINES)
  ) u_issue_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (issue_request),
    .advance     (issue),
    .grant       (issue_pick),
    .grant_index (issue_index),
    .any         (issue_any)
  );

  assign issue        = issue_any && port_free && (reserved < 8'(RSP_ENTRIES));
  assign owner_push   = issue;
  assign owner_engine = issue_index;
  assign owner_seq    = slot_seq[issue_index][0];

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      rd_req_valid <= 1'b0;
    end else if (port_free) begin
      rd_req_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_req_addr <= slot_addr[issue_index][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      reserved <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        inflight[e] <= '0;
      end
    end else begin
      reserved <= reserved + 8'(issue) - 8'(release_valid);
      for (int e = 0; e < ENGINES; e++) begin
        inflight[e] <= inflight[e] + 7'(issue_pick[e] && issue)
                       - 7'(release_valid && release_engine == 3'(e));
      end
    end
  end

  // ------------------------------------------------------------------
  // Slot updates
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      for (int e = 0; e < ENGINES; e++) begin
        slot_count[e] <= '0;
        pending[e]    <= '0;
        for (int s = 0; s < SLOTS; s++) begin
          slot_hold[e][s] <= 1'b0;
        end
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        logic                   sent;
        logic                   shift;
        logic                   fill;
        logic [1:0]             place;
        logic [BEAT_ADDR_W-1:0] addr_new  [SLOTS];
        logic [11:0]            beats_new [SLOTS];
        logic [SEQ_W-1:0]       seq_new   [SLOTS];
        logic                   hold_new  [SLOTS];

        sent  = issue && issue_pick[e];
        shift = sent && slot_beats[e][0] == 12'd1;
        fill  = word_valid && word_engine == 3'(e) && !skip_now;
        place = slot_count[e] - 2'(shift);

        // Fence holds end once every earlier job has completed
        for (int s = 0; s < SLOTS; s++) begin
          addr_new[s]  = slot_addr[e][s];
          beats_new[s] = slot_beats[e][s];
          seq_new[s]   = slot_seq[e][s];
          hold_new[s]  = slot_hold[e][s] && (slot_seq[e][s] != released_job);
        end

        if (sent && !shift) begin
          addr_new[0]  = slot_addr[e][0] + 1'b1;
          beats_new[0] = slot_beats[e][0] - 1'b1;
        end

        if (shift) begin
          for (int s = 0; s < SLOTS - 1; s++) begin
            addr_new[s]  = addr_new[s+1];
            beats_new[s] = beats_new[s+1];
            seq_new[s]   = seq_new[s+1];
            hold_new[s]  = hold_new[s+1];
          end
          hold_new[SLOTS-1] = 1'b0;
        end

        if (fill) begin
          addr_new[place]  = word_addr;
          beats_new[place] = word_beats;
          seq_new[place]   = word_seq;
          hold_new[place]  = word_first && word_fence && (word_seq != released_job);
        end

        for (int s = 0; s < SLOTS; s++) begin
          slot_addr[e][s]  <= addr_new[s];
          slot_beats[e][s] <= beats_new[s];
          slot_seq[e][s]   <= seq_new[s];
          slot_hold[e][s]  <= hold_new[s];
        end
        slot_count[e] <= slot_count[e] - 2'(shift) + 2'(fill);
        pending[e]    <= pending[e] + 2'(walk_load && walk_pick[e])
                         - 2'(word_valid && word_engine == 3'(e));
      end
    end
  end

endmodule
