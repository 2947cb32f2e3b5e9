// =====================================================================
// sge_ctl_dispatch.sv
// Descriptor records and context loads to the engines
// =====================================================================

module sge_ctl_dispatch
  import sge_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               hold,
  input  logic               flush,
  input  logic [SEQ_W-1:0]   released_job,

  // Queue
  input  logic [ENGINES-1:0] walked_any,
  input  logic [ENGINES-1:0] head_fenced,
  input  logic [ENGINES-1:0] fence_go,
  output logic [2:0]         dispatch_pick,
  output logic               dispatch_valid,
  output logic               dispatch_fenced,
  output logic [2:0]         dispatch_engine,
  input  logic               dispatch_resume,
  input  logic               dispatch_word_valid,
  input  logic [2:0]         dispatch_word_engine,
  input  logic [DESC_W-1:0]  dispatch_word,
  input  logic               dispatch_word_skip,

  // Fault store
  output logic               load_request,
  output logic [TAG_W-1:0]   load_tag,
  input  logic               load_grant,
  input  logic               load_data_valid,
  input  logic [CTX_W-1:0]   load_data,

  // Engines
  output logic [ENGINES-1:0] eng_dsp_valid,
  output logic [DSP_W-1:0]   eng_dsp_data,
  output logic               eng_dsp_flush,
  input  logic [ENGINES-1:0] eng_dsp_credit,
  output logic [ENGINES-1:0] eng_ctx_load_valid,
  output logic [CTX_W-1:0]   eng_ctx_load_data,

  // Scheduler
  output logic [ENGINES-1:0] fence_pending
);

  // ------------------------------------------------------------------
  // Descriptor slot credits
  // ------------------------------------------------------------------
  logic [ENGINES-1:0] credit_back;
  logic [2:0]         credits [ENGINES];
  logic [ENGINES-1:0] dispatch_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_back <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        credits[e] <= 3'(DSP_SLOTS);
      end
    end else begin
      credit_back <= eng_dsp_credit;
      for (int e = 0; e < ENGINES; e++) begin
        credits[e] <= credits[e] + 3'(credit_back[e])
                      - 3'(dispatch_onehot[e]);
      end
    end
  end

  // ------------------------------------------------------------------
  // Engine choice
  // ------------------------------------------------------------------
  // A resume stops the choice from its queue read until its context
  // has been read, so the record register never holds two records. A
  // fenced first descriptor waits at its engine's head until the fence
  // tracker lets it go.
  logic               read_resume;
  logic               record_valid;
  logic               record_resume;
  logic               block;
  logic [ENGINES-1:0] eligible;
  logic [ENGINES-1:0] pick;
  logic [2:0]         pick_index;
  logic               pick_any;

  assign dispatch_pick = pick_index;
  assign block         = hold || dispatch_resume || read_resume || (record_valid && record_resume);

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      eligible[e] = walked_any[e] && !block
                    && !dispatch_onehot[e]
                    && (!head_fenced[e] || fence_go[e])
                    && ((credits[e] != '0) || credit_back[e]);
    end
  end

  sge_ctl_arbiter #(
    .N (ENGINES)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (eligible),
    .advance     (1'b1),
    .grant       (pick),
    .grant_index (pick_index),
    .any         (pick_any)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid  <= 1'b0;
      dispatch_fenced <= 1'b0;
      dispatch_engine <= '0;
      dispatch_onehot <= '0;
      read_resume     <= 1'b0;
    end else begin
      dispatch_valid  <= pick_any;
      dispatch_fenced <= pick_any && head_fenced[pick_index];
      dispatch_engine <= pick_index;
      dispatch_onehot <= pick_any ? pick : '0;
      read_resume     <= dispatch_resume;
    end
  end

  // ------------------------------------------------------------------
  // Record register
  // ------------------------------------------------------------------
  logic [2:0]       record_engine;
  logic [DSP_W-1:0] record;
  logic             load_sent;
  logic             load_ready;
  logic [CTX_W-1:0] context_data;
  logic             release_record;
  logic             word_first;

  assign word_first     = dispatch_word[168];
  assign release_record = record_valid && (!record_resume || load_ready);
  assign load_request   = record_valid && record_resume && !load_sent;
  assign load_tag       = record[39:32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid  <= 1'b0;
      record_resume <= 1'b0;
      load_sent     <= 1'b0;
      load_ready    <= 1'b0;
    end else begin
      if (dispatch_word_valid) begin
        record_valid  <= 1'b1;
        record_resume <= word_first && dispatch_word[171];
        load_sent     <= 1'b0;
        load_ready    <= 1'b0;
      end else begin
        if (release_record) begin
          record_valid <= 1'b0;
        end
        if (load_request && load_grant) begin
          load_sent <= 1'b1;
        end
        if (load_data_valid) begin
          load_ready <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_word_valid) begin
      record_engine  <= dispatch_word_engine;
      record[4:0]    <= dispatch_word[4:0];
      record[20:5]   <= dispatch_word[63:48];
      record[21]     <= word_first;
      record[22]     <= dispatch_word[169];
      record[23]     <= word_first && dispatch_word[171];
      record[24]     <= dispatch_word_skip;
      record[25]     <= word_first && dispatch_word[170];
      record[31:26]  <= '0;
      record[39:32]  <= dispatch_word[167:160];
      record[47:40]  <= dispatch_word[182:175];
      record[95:48]  <= dispatch_word[111:64];
      record[143:96] <= dispatch_word[159:112];
    end
    if (load_data_valid) begin
      context_data <= load_data;
    end
  end

  // ------------------------------------------------------------------
  // Fenced job partly sent
  // ------------------------------------------------------------------
  // Per engine, whether the last first record sent was fenced, its job
  // still has records to send and its fence is not yet released. The
  // scheduler reads it when it rewinds.
  logic               record_new;
  logic [ENGINES-1:0] fence_open;
  logic [SEQ_W-1:0]   fence_seq [ENGINES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_new <= 1'b0;
      fence_open <= '0;
    end else begin
      record_new <= dispatch_word_valid;
      for (int e = 0; e < ENGINES; e++) begin
        if (record_new && record_engine == 3'(e)) begin
          fence_open[e] <= (record[25] || (fence_open[e] && !record[21])) && !record[22];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (record_new && record_engine == 3'(e) && record[21]) begin
        fence_seq[e] <= record[47:40];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      fence_pending[e] = fence_open[e] && (fence_seq[e] != released_job);
    end
  end

  // ------------------------------------------------------------------
  // Mid-spine stage
  // ------------------------------------------------------------------
  logic [2:0] flush_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_dsp_valid      <= '0;
      eng_ctx_load_valid <= '0;
      flush_delay        <= '0;
      eng_dsp_flush      <= 1'b0;
    end else begin
      flush_delay   <= {flush_delay[1:0], flush};
      eng_dsp_flush <= flush_delay[2];
      for (int e = 0; e < ENGINES; e++) begin
        eng_dsp_valid[e]      <= release_record && record_engine == 3'(e);
        eng_ctx_load_valid[e] <= release_record && record_resume && record_engine == 3'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_record) begin
      eng_dsp_data      <= record;
      eng_ctx_load_data <= context_data;
    end
  end

endmodule
