// =====================================================================
// sge_dispatcher.sv
// Descriptor records and context loads to the engines
// =====================================================================

module sge_dispatcher
  import sge_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                hold,

  // Queue reads
  input  logic [ENGINES-1:0]  dispatchable,
  output logic                dispatch_valid,
  output logic [2:0]          dispatch_engine,
  input  logic                dispatch_grant,
  input  logic                dispatch_rsp_valid,
  input  logic [2:0]          dispatch_rsp_engine,
  input  logic                dispatch_rsp_skip,
  input  logic [255:0]        dispatch_rsp_word,

  // Fault-store loads
  output logic                load_valid,
  output logic [7:0]          load_tag,
  input  logic                load_grant,
  input  logic                load_rsp_valid,
  input  logic [127:0]        load_rsp_data,

  // Engines
  output logic [ENGINES-1:0]  eng_dsp_valid,
  output logic [DSP_W-1:0]    eng_dsp_data,
  output logic                eng_dsp_flush,
  input  logic [ENGINES-1:0]  eng_dsp_credit,
  output logic [ENGINES-1:0]  eng_ctx_load_valid,
  output logic [CTX_W-1:0]    eng_ctx_load_data,

  // Nothing is left to send
  output logic                drained
);

  localparam int DEPTH    = 4;
  localparam int CREDIT_W = $clog2(DSP_SLOTS + 1);

  // ------------------------------------------------------------------
  // Slot credits and the engine choice
  // ------------------------------------------------------------------
  logic [CREDIT_W-1:0] credit [ENGINES];
  logic [2:0]          last_engine;
  logic [2:0]          in_pipe;
  logic [2:0]          held;
  logic                send;
  logic [2:0]          send_engine;

  always_comb begin
    dispatch_valid  = 1'b0;
    dispatch_engine = '0;
    for (int step = ENGINES; step >= 1; step--) begin
      logic [2:0] candidate;
      candidate = last_engine + 3'(step);
      if (dispatchable[candidate] && credit[candidate] != '0) begin
        dispatch_valid  = 1'b1;
        dispatch_engine = candidate;
      end
    end
    // Room for every record already on its way
    dispatch_valid = dispatch_valid && !flush && !hold && (3'(held) + in_pipe) < 3'(DEPTH);
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (!rst_n) begin
        credit[engine] <= CREDIT_W'(DSP_SLOTS);
      end else begin
        credit[engine] <= credit[engine]
                        + CREDIT_W'(eng_dsp_credit[engine])
                        - CREDIT_W'(dispatch_valid && dispatch_grant && dispatch_engine == 3'(engine));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_engine <= '0;
      in_pipe     <= '0;
    end else begin
      if (dispatch_valid && dispatch_grant) begin
        last_engine <= dispatch_engine;
      end
      in_pipe <= in_pipe + 3'(dispatch_valid && dispatch_grant) - 3'(dispatch_rsp_valid);
    end
  end

  // ------------------------------------------------------------------
  // Records in order
  // ------------------------------------------------------------------
  logic [DSP_W-1:0] record;
  logic [DSP_W-1:0] entry_record [DEPTH];
  logic [2:0]       entry_engine [DEPTH];
  logic [1:0]       write_slot;
  logic [1:0]       read_slot;

  always_comb begin
    record          = '0;
    record[4:0]     = dispatch_rsp_word[4:0];
    record[20:5]    = dispatch_rsp_word[63:48];
    record[21]      = dispatch_rsp_word[168];
    record[22]      = dispatch_rsp_word[169];
    record[23]      = dispatch_rsp_word[171];
    record[24]      = dispatch_rsp_skip;
    record[25]      = dispatch_rsp_word[170];
    record[39:32]   = dispatch_rsp_word[167:160];
    record[47:40]   = dispatch_rsp_word[179:172];
    record[95:48]   = dispatch_rsp_word[111:64];
    record[143:96]  = dispatch_rsp_word[159:112];
  end

  always_ff @(posedge clk) begin
    if (dispatch_rsp_valid) begin
      entry_record[write_slot] <= record;
      entry_engine[write_slot] <= dispatch_rsp_engine;
    end
  end

  // ------------------------------------------------------------------
  // Context of a resume, read before its record leaves
  // ------------------------------------------------------------------
  logic [DSP_W-1:0] head_record;
  logic             head_resume;
  logic             load_asked;
  logic             load_here;
  logic [127:0]     load_data;

  assign head_record = entry_record[read_slot];
  assign head_resume = head_record[21] && head_record[23];
  assign load_valid  = held != 3'd0 && head_resume && !load_asked && !load_here;
  assign load_tag    = head_record[39:32];
  assign send        = held != 3'd0 && (!head_resume || load_here);
  assign send_engine = entry_engine[read_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot  <= '0;
      held       <= '0;
      load_asked <= 1'b0;
      load_here  <= 1'b0;
    end else begin
      if (dispatch_rsp_valid) begin
        write_slot <= write_slot + 2'd1;
      end
      if (send) begin
        read_slot <= read_slot + 2'd1;
      end
      held <= held + 3'(dispatch_rsp_valid) - 3'(send);

      if (send) begin
        load_asked <= 1'b0;
        load_here  <= 1'b0;
      end else begin
        if (load_valid && load_grant) begin
          load_asked <= 1'b1;
        end
        if (load_rsp_valid && load_asked) begin
          load_here <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_rsp_valid && load_asked) begin
      load_data <= load_rsp_data;
    end
  end

  // ------------------------------------------------------------------
  // Two register stages; the second sits mid-spine
  // ------------------------------------------------------------------
  // Records still in this pipeline at a flush go out while the engines
  // see the flush, so the engines abort them.
  logic [ENGINES-1:0] stage1_valid;
  logic [ENGINES-1:0] stage1_load;
  logic [DSP_W-1:0]   stage1_record;
  logic [CTX_W-1:0]   stage1_context;
  logic               stage1_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid       <= '0;
      stage1_load        <= '0;
      stage1_flush       <= 1'b0;
      eng_dsp_valid      <= '0;
      eng_ctx_load_valid <= '0;
      eng_dsp_flush      <= 1'b0;
    end else begin
      stage1_valid       <= send ? ENGINES'(1) << send_engine : '0;
      stage1_load        <= send && head_resume ? ENGINES'(1) << send_engine : '0;
      stage1_flush       <= flush;
      eng_dsp_valid      <= stage1_valid;
      eng_ctx_load_valid <= stage1_load;
      eng_dsp_flush      <= stage1_flush;
    end
  end

  always_ff @(posedge clk) begin
    stage1_record     <= head_record;
    stage1_context    <= load_data;
    eng_dsp_data      <= stage1_record;
    eng_ctx_load_data <= stage1_context;
  end

  assign drained = held == 3'd0 && in_pipe == 3'd0;

endmodule
