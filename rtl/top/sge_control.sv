// =====================================================================
// sge_control.sv
// Job control of the top level
// =====================================================================

module sge_control
  import sge_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              fab_rst_n,
  input  logic                              ring_clk,
  input  logic                              ring_rst_n,
  input  logic                              ring_rst_eng_n,

  // Descriptor and completion ports
  input  logic                              desc_valid,
  output logic                              desc_ready,
  input  logic [DESC_W-1:0]                 desc_data,
  output logic                              cpl_valid,
  input  logic                              cpl_ready,
  output logic [CPL_W-1:0]                  cpl_data,

  // Register ring
  input  logic                              ring_in_valid,
  input  logic [RING_W-1:0]                 ring_in_data,
  output logic                              ring_node_valid,
  output logic [RING_W-1:0]                 ring_node_data,

  // Engines
  output logic [ENGINES-1:0]                eng_dsp_valid,
  output logic [DSP_W-1:0]                  eng_dsp_data,
  output logic                              eng_dsp_flush,
  input  logic [ENGINES-1:0]                eng_dsp_credit,
  output logic [ENGINES-1:0]                eng_ctx_load_valid,
  output logic [CTX_W-1:0]                  eng_ctx_load_data,
  output logic [ENGINES-1:0]                eng_rdb_valid,
  output logic [BEAT_W-1:0]                 eng_rdb_data,
  output logic                              eng_rdb_fault,
  input  logic [ENGINES-1:0]                eng_rdb_credit,
  input  logic [ENGINES-1:0]                eng_ctx_save_valid,
  input  logic [ENGINES-1:0][TAG_W-1:0]     eng_ctx_save_tag,
  input  logic [ENGINES-1:0][CTX_W-1:0]     eng_ctx_save_data,
  output logic [ENGINES-1:0]                eng_ctx_save_credit,
  input  logic [ENGINES-1:0]                eng_cpl_valid,
  input  logic [ENGINES-1:0][CPL_REC_W-1:0] eng_cpl_data,
  output logic [ENGINES-1:0]                eng_cpl_credit,

  // Read crossings
  output logic                              rd_req_valid,
  input  logic                              rd_req_ready,
  output logic [BEAT_ADDR_W-1:0]            rd_req_addr,
  input  logic                              rd_rsp_valid,
  input  logic [BEAT_W-1:0]                 rd_rsp_data,
  input  logic                              rd_rsp_fault,
  output logic                              rd_rsp_pop
);

  // ------------------------------------------------------------------
  // Flush after a reset of the fabric side
  // ------------------------------------------------------------------
  // The engines see the flush four cycles late, after the last record
  // already on its way. The hold lasts seven cycles past the flush, so
  // no record or beat reaches an engine before the third cycle after its
  // flush input falls, and no late read credit is counted. The scheduler
  // rewinds in every held cycle.
  logic       flush;
  logic [2:0] tail_count;
  logic       hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush      <= 1'b0;
      tail_count <= '0;
    end else begin
      flush <= !fab_rst_n;
      if (flush) begin
        tail_count <= 3'd7;
      end else if (tail_count != '0) begin
        tail_count <= tail_count - 1'b1;
      end
    end
  end

  assign hold = flush || (tail_count != '0);

  // ------------------------------------------------------------------
  // Copy of the engines' CONTROL.hold
  // ------------------------------------------------------------------
  // A word that leaves the top's node reaches engine 0's node in the
  // same ring cycle and the other nodes later. Every CONTROL write among
  // these words crosses by a toggle handshake built like the nodes' own,
  // so the copy changes with engine 0's register and ahead of the other
  // engines', and drops a write that the nodes drop around a reset.
  logic               hold_write;
  logic               hold_toggle;
  logic [2:0]         hold_engine;
  logic               hold_value;
  logic               hold_seen;
  logic               hold_aligned;
  logic               hold_ack;
  logic [ENGINES-1:0] engine_hold;
  logic [ENGINES-1:0] engine_hold_next;

  assign hold_write = ring_node_valid && (ring_node_data[31:30] == RING_WRITE)
                      && (ring_node_data[29:26] != 4'd0) && (ring_node_data[29:26] <= 4'(ENGINES))
                      && (ring_node_data[25:20] == 6'h01);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      hold_toggle <= 1'b0;
    end else if (hold_write) begin
      hold_toggle <= ~hold_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (hold_write) begin
      hold_engine <= 3'(ring_node_data[29:26] - 4'd1);
      hold_value  <= ring_node_data[0];
    end
  end

  sge_sync_bit u_hold_sync (
    .clk (clk),
    .d   (hold_toggle),
    .q   (hold_seen)
  );

  always_comb begin
    engine_hold_next = engine_hold;
    if (ring_rst_eng_n && hold_aligned && (hold_seen != hold_ack)) begin
      engine_hold_next[hold_engine] = hold_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_aligned <= 1'b0;
      hold_ack     <= 1'b0;
      engine_hold  <= '0;
    end else begin
      engine_hold <= engine_hold_next;
      if (!ring_rst_eng_n) begin
        hold_aligned <= 1'b0;
      end else if (!hold_aligned) begin
        hold_aligned <= 1'b1;
        hold_ack     <= hold_seen;
      end else if (hold_seen != hold_ack) begin
        hold_ack <= hold_seen;
      end
    end
  end

  // The scheduler registers its stop terms from the values of the next
  // cycle, so that the flush hold and an engine's hold reach its request
  // logic as one register each.
  logic               hold_next;
  logic [ENGINES-1:0] stop_next;

  assign hold_next = !fab_rst_n || flush || (tail_count > 3'd1);
  assign stop_next = {ENGINES{hold_next}} | engine_hold_next;

  // ------------------------------------------------------------------
  // Descriptor intake and assignment
  // ------------------------------------------------------------------
  logic               in_valid;
  logic [171:0]       in_data;
  logic [SEQ_W-1:0]   in_seq;
  logic               in_take;
  logic [7:0]         free_entries;
  logic [ENGINES-1:0] enable;
  logic [SEQ_W-1:0]   released_job;
  logic [15:0]        jobs_accepted;
  logic               choice_valid;
  logic [2:0]         choice;
  logic               assign_valid;
  logic [2:0]         assign_engine;
  logic               assign_fence;
  logic [8*ENGINES-1:0] assign_older;
  logic [8*ENGINES-1:0] engine_jobs;
  logic               retire_valid;
  logic [2:0]         retire_engine;
  logic [SEQ_W-1:0]   retire_seq;

  sge_ctl_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .head_valid     (in_valid),
    .head_data      (in_data),
    .head_seq       (in_seq),
    .take           (in_take),
    .free_entries   (free_entries),
    .any_enabled    (enable != '0),
    .retire_valid   (retire_valid),
    .retire_seq     (retire_seq),
    .jobs_accepted  (jobs_accepted)
  );

  sge_ctl_assign u_assign (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (enable),
    .assign_valid  (assign_valid),
    .assign_engine (assign_engine),
    .retire_valid  (retire_valid),
    .retire_engine (retire_engine),
    .choice_valid  (choice_valid),
    .choice        (choice),
    .engine_jobs   (engine_jobs)
  );

  // ------------------------------------------------------------------
  // Queue
  // ------------------------------------------------------------------
  logic               walk_valid;
  logic [2:0]         walk_engine;
  logic               walk_grant;
  logic               walk_word_valid;
  logic [2:0]         walk_word_engine;
  logic [6:0]         walk_word_index;
  logic [DESC_W-1:0]  walk_word;
  logic               walk_done_valid;
  logic [2:0]         walk_done_engine;
  logic [6:0]         walk_done_index;
  logic               walk_done_skip;
  logic [ENGINES-1:0] unwalked_any;
  logic [2:0]         dispatch_pick;
  logic               dispatch_valid;
  logic [2:0]         dispatch_engine;
  logic               dispatch_resume;
  logic               dispatch_word_valid;
  logic [2:0]         dispatch_word_engine;
  logic [DESC_W-1:0]  dispatch_word;
  logic               dispatch_word_skip;
  logic [ENGINES-1:0] walked_any;
  logic [ENGINES-1:0] head_fenced;
  logic [ENGINES-1:0] fence_go;
  logic               dispatch_fenced;

  sge_ctl_queue u_queue (
    .clk                  (clk),
    .rst_n                (rst_n),
    .in_valid             (in_valid),
    .in_data              (in_data),
    .in_seq               (in_seq),
    .in_take              (in_take),
    .choice_valid         (choice_valid),
    .choice               (choice),
    .assign_valid         (assign_valid),
    .assign_engine        (assign_engine),
    .assign_fence         (assign_fence),
    .assign_older         (assign_older),
    .free_entries         (free_entries),
    .walk_valid           (walk_valid),
    .walk_engine          (walk_engine),
    .walk_grant           (walk_grant),
    .walk_word_valid      (walk_word_valid),
    .walk_word_engine     (walk_word_engine),
    .walk_word_index      (walk_word_index),
    .walk_word            (walk_word),
    .walk_done_valid      (walk_done_valid),
    .walk_done_engine     (walk_done_engine),
    .walk_done_index      (walk_done_index),
    .walk_done_skip       (walk_done_skip),
    .unwalked_any         (unwalked_any),
    .dispatch_pick        (dispatch_pick),
    .dispatch_valid       (dispatch_valid),
    .dispatch_engine      (dispatch_engine),
    .dispatch_resume      (dispatch_resume),
    .dispatch_word_valid  (dispatch_word_valid),
    .dispatch_word_engine (dispatch_word_engine),
    .dispatch_word        (dispatch_word),
    .dispatch_word_skip   (dispatch_word_skip),
    .walked_any           (walked_any),
    .head_fenced          (head_fenced),
    .rewind               (hold)
  );

  // ------------------------------------------------------------------
  // Reads
  // ------------------------------------------------------------------
  logic               owner_push;
  logic [2:0]         owner_engine;
  logic [SEQ_W-1:0]   owner_seq;
  logic               release_valid;
  logic [2:0]         release_engine;
  logic               fault_valid;
  logic [2:0]         fault_engine;
  logic [SEQ_W-1:0]   fault_seq;
  logic [ENGINES-1:0] fence_pending;

  sge_ctl_sched u_sched (
    .clk              (clk),
    .rst_n            (rst_n),
    .hold             (hold),
    .stop_next        (stop_next),
    .fence_pending    (fence_pending),
    .unwalked_any     (unwalked_any),
    .walk_valid       (walk_valid),
    .walk_engine      (walk_engine),
    .walk_grant       (walk_grant),
    .walk_word_valid  (walk_word_valid),
    .walk_word_engine (walk_word_engine),
    .walk_word_index  (walk_word_index),
    .walk_word        (walk_word),
    .walk_done_valid  (walk_done_valid),
    .walk_done_engine (walk_done_engine),
    .walk_done_index  (walk_done_index),
    .walk_done_skip   (walk_done_skip),
    .released_job     (released_job),
    .fault_valid      (fault_valid),
    .fault_engine     (fault_engine),
    .fault_seq        (fault_seq),
    .release_valid    (release_valid),
    .release_engine   (release_engine),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .rd_req_addr      (rd_req_addr),
    .owner_push       (owner_push),
    .owner_engine     (owner_engine),
    .owner_seq        (owner_seq)
  );

  sge_ctl_broadcast u_broadcast (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (hold),
    .owner_push     (owner_push),
    .owner_engine   (owner_engine),
    .owner_seq      (owner_seq),
    .rd_rsp_valid   (rd_rsp_valid),
    .rd_rsp_data    (rd_rsp_data),
    .rd_rsp_fault   (rd_rsp_fault),
    .rd_rsp_pop     (rd_rsp_pop),
    .release_valid  (release_valid),
    .release_engine (release_engine),
    .fault_valid    (fault_valid),
    .fault_engine   (fault_engine),
    .fault_seq      (fault_seq),
    .eng_rdb_valid  (eng_rdb_valid),
    .eng_rdb_data   (eng_rdb_data),
    .eng_rdb_fault  (eng_rdb_fault),
    .eng_rdb_credit (eng_rdb_credit)
  );

  // ------------------------------------------------------------------
  // Records and contexts
  // ------------------------------------------------------------------
  logic             load_request;
  logic [TAG_W-1:0] load_tag;
  logic             load_grant;
  logic             load_data_valid;
  logic [CTX_W-1:0] load_data;

  sge_ctl_dispatch u_dispatch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .hold                 (hold),
    .flush                (flush),
    .released_job         (released_job),
    .walked_any           (walked_any),
    .head_fenced          (head_fenced),
    .fence_go             (fence_go),
    .dispatch_pick        (dispatch_pick),
    .dispatch_valid       (dispatch_valid),
    .dispatch_fenced      (dispatch_fenced),
    .dispatch_engine      (dispatch_engine),
    .dispatch_resume      (dispatch_resume),
    .dispatch_word_valid  (dispatch_word_valid),
    .dispatch_word_engine (dispatch_word_engine),
    .dispatch_word        (dispatch_word),
    .dispatch_word_skip   (dispatch_word_skip),
    .load_request         (load_request),
    .load_tag             (load_tag),
    .load_grant           (load_grant),
    .load_data_valid      (load_data_valid),
    .load_data            (load_data),
    .eng_dsp_valid        (eng_dsp_valid),
    .eng_dsp_data         (eng_dsp_data),
    .eng_dsp_flush        (eng_dsp_flush),
    .eng_dsp_credit       (eng_dsp_credit),
    .eng_ctx_load_valid   (eng_ctx_load_valid),
    .eng_ctx_load_data    (eng_ctx_load_data),
    .fence_pending        (fence_pending)
  );

  // ------------------------------------------------------------------
  // Context saves
  // ------------------------------------------------------------------
  // The fault store writes a save in the cycle it leaves column 0 and
  // returns the credit from its own register in the next cycle.
  logic [ENGINES-1:0]                  save_written;
  logic [ENGINES-1:0][CTX_W+TAG_W-1:0] save_input;
  logic                                save_valid;
  logic [2:0]                          save_engine;
  logic [CTX_W+TAG_W-1:0]              save_record;

  for (genvar e = 0; e < ENGINES; e++) begin : g_save_input
    assign save_input[e] = {eng_ctx_save_tag[e], eng_ctx_save_data[e]};
  end

  sge_ctl_chain #(
    .WIDTH          (CTX_W + TAG_W),
    .DEPTH          (1),
    .RETURN_ON_MOVE (1'b0)
  ) u_save_chain (
    .clk         (clk),
    .rst_n       (rst_n),
    .eng_valid   (eng_ctx_save_valid),
    .eng_data    (save_input),
    .eng_release (save_written),
    .eng_credit  (eng_ctx_save_credit),
    .out_valid   (save_valid),
    .out_engine  (save_engine),
    .out_data    (save_record),
    .out_ready   (1'b1)
  );

  sge_ctl_fault_store u_fault_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .save_valid      (save_valid),
    .save_engine     (save_engine),
    .save_tag        (save_record[CTX_W+TAG_W-1:CTX_W]),
    .save_data       (save_record[CTX_W-1:0]),
    .save_written    (save_written),
    .load_request    (load_request),
    .load_tag        (load_tag),
    .load_grant      (load_grant),
    .load_data_valid (load_data_valid),
    .load_data       (load_data)
  );

  // ------------------------------------------------------------------
  // Completions and fences
  // ------------------------------------------------------------------
  logic                 cpl_chain_valid;
  logic [2:0]           cpl_chain_engine;
  logic [CPL_REC_W-1:0] cpl_chain_record;
  logic                 cpl_chain_ready;

  sge_ctl_chain #(
    .WIDTH          (CPL_REC_W),
    .DEPTH          (CPL_CREDITS),
    .RETURN_ON_MOVE (1'b1)
  ) u_cpl_chain (
    .clk         (clk),
    .rst_n       (rst_n),
    .eng_valid   (eng_cpl_valid),
    .eng_data    (eng_cpl_data),
    .eng_release ('0),
    .eng_credit  (eng_cpl_credit),
    .out_valid   (cpl_chain_valid),
    .out_engine  (cpl_chain_engine),
    .out_data    (cpl_chain_record),
    .out_ready   (cpl_chain_ready)
  );

  sge_ctl_complete u_complete (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (cpl_chain_valid),
    .in_engine     (cpl_chain_engine),
    .in_data       (cpl_chain_record),
    .in_ready      (cpl_chain_ready),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .retire_valid  (retire_valid),
    .retire_engine (retire_engine),
    .retire_seq    (retire_seq)
  );

  sge_ctl_fence u_fence (
    .clk                 (clk),
    .rst_n               (rst_n),
    .assign_valid        (assign_valid),
    .assign_engine       (assign_engine),
    .assign_fence        (assign_fence),
    .engine_jobs         (engine_jobs),
    .assign_older        (assign_older),
    .retire_valid        (retire_valid),
    .retire_engine       (retire_engine),
    .retire_seq          (retire_seq),
    .fence_go            (fence_go),
    .dispatch_fenced     (dispatch_fenced),
    .dispatch_word_valid (dispatch_word_valid),
    .dispatch_word       (dispatch_word),
    .released_job        (released_job)
  );

  // ------------------------------------------------------------------
  // Ring node
  // ------------------------------------------------------------------
  sge_ctl_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_node_valid (ring_node_valid),
    .ring_node_data  (ring_node_data),
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_rst_eng_n  (ring_rst_eng_n),
    .queue_free      (free_entries),
    .jobs_accepted   (jobs_accepted),
    .enable          (enable)
  );

endmodule
