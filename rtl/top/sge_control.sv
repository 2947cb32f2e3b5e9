// =====================================================================
// sge_control.sv
// Job control of the top: queue, scheduler, dispatch, completion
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
  // The flush lasts until the dispatcher has sent every record it held,
  // so the engines abort them; a hold then keeps beats and new records
  // back until the engines have seen the flush end.
  logic       flush;
  logic       hold;
  logic [2:0] stretch;
  logic [2:0] tail;
  logic       drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush   <= 1'b0;
      stretch <= '0;
      hold    <= 1'b0;
      tail    <= '0;
    end else begin
      if (!fab_rst_n) begin
        flush   <= 1'b1;
        stretch <= 3'd4;
      end else if (stretch != 3'd0) begin
        stretch <= stretch - 3'd1;
      end else if (flush && drained) begin
        flush <= 1'b0;
        hold  <= 1'b1;
        tail  <= 3'd4;
      end
      if (hold && !flush) begin
        if (tail == 3'd0) begin
          hold <= 1'b0;
        end else begin
          tail <= tail - 3'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Units
  // ------------------------------------------------------------------
  logic         seq_take;
  logic [7:0]   next_seq;
  logic         seq_full;
  logic [7:0]   oldest;
  logic         retire_valid;
  logic [7:0]   retire_seq;
  logic [2:0]   retire_engine;
  logic [7:0]   enable;
  logic         job_accepted;

  logic         enq_valid;
  logic [2:0]   enq_engine;
  logic [255:0] enq_word;
  logic         enq_ready;

  logic               fetch_valid;
  logic [2:0]         fetch_engine;
  logic               fetch_grant;
  logic               fetch_rsp_valid;
  logic [2:0]         fetch_rsp_engine;
  logic [6:0]         fetch_rsp_index;
  logic [255:0]       fetch_rsp_word;
  logic [ENGINES-1:0] walked;
  logic               skip_set;
  logic [6:0]         skip_index;
  logic [ENGINES-1:0] fetchable;
  logic [ENGINES-1:0] dispatchable;
  logic [7:0]         free_count;

  logic               dispatch_valid;
  logic [2:0]         dispatch_engine;
  logic               dispatch_grant;
  logic               dispatch_rsp_valid;
  logic [2:0]         dispatch_rsp_engine;
  logic               dispatch_rsp_skip;
  logic [255:0]       dispatch_rsp_word;

  logic               load_valid;
  logic [7:0]         load_tag;
  logic               load_grant;
  logic               load_rsp_valid;
  logic [127:0]       load_rsp_data;

  logic               owner_valid;
  logic [2:0]         owner_engine;
  logic [7:0]         owner_seq;
  logic               owner_pop;
  logic               fault_seen;
  logic [2:0]         fault_engine;
  logic [7:0]         fault_seq;

  sge_fence u_fence (
    .clk          (clk),
    .rst_n        (rst_n),
    .take         (seq_take),
    .next_seq     (next_seq),
    .full         (seq_full),
    .retire_valid (retire_valid),
    .retire_seq   (retire_seq),
    .oldest       (oldest)
  );

  sge_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .enable        (enable),
    .next_seq      (next_seq),
    .seq_full      (seq_full),
    .seq_take      (seq_take),
    .retire_valid  (retire_valid),
    .retire_engine (retire_engine),
    .enq_valid     (enq_valid),
    .enq_engine    (enq_engine),
    .enq_word      (enq_word),
    .enq_ready     (enq_ready),
    .job_accepted  (job_accepted)
  );

  sge_queue u_queue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .flush               (flush),
    .enq_valid           (enq_valid),
    .enq_engine          (enq_engine),
    .enq_word            (enq_word),
    .enq_ready           (enq_ready),
    .fetch_valid         (fetch_valid),
    .fetch_engine        (fetch_engine),
    .fetch_grant         (fetch_grant),
    .fetch_rsp_valid     (fetch_rsp_valid),
    .fetch_rsp_engine    (fetch_rsp_engine),
    .fetch_rsp_index     (fetch_rsp_index),
    .fetch_rsp_word      (fetch_rsp_word),
    .walked              (walked),
    .skip_set            (skip_set),
    .skip_index          (skip_index),
    .dispatch_valid      (dispatch_valid),
    .dispatch_engine     (dispatch_engine),
    .dispatch_grant      (dispatch_grant),
    .dispatch_rsp_valid  (dispatch_rsp_valid),
    .dispatch_rsp_engine (dispatch_rsp_engine),
    .dispatch_rsp_skip   (dispatch_rsp_skip),
    .dispatch_rsp_word   (dispatch_rsp_word),
    .fetchable           (fetchable),
    .dispatchable        (dispatchable),
    .free_count          (free_count)
  );

  sge_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (flush),
    .fetchable        (fetchable),
    .fetch_valid      (fetch_valid),
    .fetch_engine     (fetch_engine),
    .fetch_grant      (fetch_grant),
    .fetch_rsp_valid  (fetch_rsp_valid),
    .fetch_rsp_engine (fetch_rsp_engine),
    .fetch_rsp_index  (fetch_rsp_index),
    .fetch_rsp_word   (fetch_rsp_word),
    .walked           (walked),
    .skip_set         (skip_set),
    .skip_index       (skip_index),
    .oldest           (oldest),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .rd_req_addr      (rd_req_addr),
    .owner_valid      (owner_valid),
    .owner_engine     (owner_engine),
    .owner_seq        (owner_seq),
    .owner_pop        (owner_pop),
    .fault_seen       (fault_seen),
    .fault_engine     (fault_engine),
    .fault_seq        (fault_seq)
  );

  sge_broadcast u_broadcast (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .hold           (hold),
    .rd_rsp_valid   (rd_rsp_valid),
    .rd_rsp_data    (rd_rsp_data),
    .rd_rsp_fault   (rd_rsp_fault),
    .rd_rsp_pop     (rd_rsp_pop),
    .owner_valid    (owner_valid),
    .owner_engine   (owner_engine),
    .owner_seq      (owner_seq),
    .owner_pop      (owner_pop),
    .fault_seen     (fault_seen),
    .fault_engine   (fault_engine),
    .fault_seq      (fault_seq),
    .eng_rdb_valid  (eng_rdb_valid),
    .eng_rdb_data   (eng_rdb_data),
    .eng_rdb_fault  (eng_rdb_fault),
    .eng_rdb_credit (eng_rdb_credit)
  );

  sge_dispatcher u_dispatcher (
    .clk                 (clk),
    .rst_n               (rst_n),
    .flush               (flush),
    .hold                (hold),
    .dispatchable        (dispatchable),
    .dispatch_valid      (dispatch_valid),
    .dispatch_engine     (dispatch_engine),
    .dispatch_grant      (dispatch_grant),
    .dispatch_rsp_valid  (dispatch_rsp_valid),
    .dispatch_rsp_engine (dispatch_rsp_engine),
    .dispatch_rsp_skip   (dispatch_rsp_skip),
    .dispatch_rsp_word   (dispatch_rsp_word),
    .load_valid          (load_valid),
    .load_tag            (load_tag),
    .load_grant          (load_grant),
    .load_rsp_valid      (load_rsp_valid),
    .load_rsp_data       (load_rsp_data),
    .eng_dsp_valid       (eng_dsp_valid),
    .eng_dsp_data        (eng_dsp_data),
    .eng_dsp_flush       (eng_dsp_flush),
    .eng_dsp_credit      (eng_dsp_credit),
    .eng_ctx_load_valid  (eng_ctx_load_valid),
    .eng_ctx_load_data   (eng_ctx_load_data),
    .drained             (drained)
  );

  sge_fault_store u_fault_store (
    .clk                 (clk),
    .rst_n               (rst_n),
    .eng_ctx_save_valid  (eng_ctx_save_valid),
    .eng_ctx_save_tag    (eng_ctx_save_tag),
    .eng_ctx_save_data   (eng_ctx_save_data),
    .eng_ctx_save_credit (eng_ctx_save_credit),
    .load_valid          (load_valid),
    .load_tag            (load_tag),
    .load_grant          (load_grant),
    .load_rsp_valid      (load_rsp_valid),
    .load_rsp_data       (load_rsp_data)
  );

  sge_completion u_completion (
    .clk            (clk),
    .rst_n          (rst_n),
    .eng_cpl_valid  (eng_cpl_valid),
    .eng_cpl_data   (eng_cpl_data),
    .eng_cpl_credit (eng_cpl_credit),
    .retire_valid   (retire_valid),
    .retire_seq     (retire_seq),
    .retire_engine  (retire_engine),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data)
  );

  sge_top_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_node_valid),
    .ring_out_data  (ring_node_data),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_rst_eng_n (ring_rst_eng_n),
    .enable         (enable),
    .queue_free     (free_count),
    .job_accepted   (job_accepted)
  );

endmodule
