// =====================================================================
// sge_queue.sv
// Descriptor queue: two SRAM banks and per-engine lists
// =====================================================================

module sge_queue
  import sge_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,

  // Enqueue from the ingress
  input  logic                enq_valid,
  input  logic [2:0]          enq_engine,
  input  logic [255:0]        enq_word,
  output logic                enq_ready,

  // Scheduler fetch, data two cycles after the grant
  input  logic                fetch_valid,
  input  logic [2:0]          fetch_engine,
  output logic                fetch_grant,
  output logic                fetch_rsp_valid,
  output logic [2:0]          fetch_rsp_engine,
  output logic [6:0]          fetch_rsp_index,
  output logic [255:0]        fetch_rsp_word,

  // Scheduler progress
  input  logic [ENGINES-1:0]  walked,
  input  logic                skip_set,
  input  logic [6:0]          skip_index,

  // Dispatcher read, data two cycles after the grant
  input  logic                dispatch_valid,
  input  logic [2:0]          dispatch_engine,
  output logic                dispatch_grant,
  output logic                dispatch_rsp_valid,
  output logic [2:0]          dispatch_rsp_engine,
  output logic                dispatch_rsp_skip,
  output logic [255:0]        dispatch_rsp_word,

  // List state
  output logic [ENGINES-1:0]  fetchable,
  output logic [ENGINES-1:0]  dispatchable,
  output logic [7:0]          free_count
);

  // ------------------------------------------------------------------
  // List state
  // ------------------------------------------------------------------
  logic [6:0] head      [ENGINES];
  logic [6:0] walk      [ENGINES];
  logic [6:0] tail      [ENGINES];
  logic [7:0] total     [ENGINES];
  logic [7:0] unfetched [ENGINES];
  logic [7:0] ready_cnt [ENGINES];
  logic [6:0] next_entry [QUEUE_ENTRIES];
  logic [QUEUE_ENTRIES-1:0] free;
  logic [QUEUE_ENTRIES-1:0] skip;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_state
    assign fetchable[engine]    = unfetched[engine] != 8'd0;
    assign dispatchable[engine] = ready_cnt[engine] != 8'd0;
  end

  // ------------------------------------------------------------------
  // Free entry, lowest index first
  // ------------------------------------------------------------------
  logic [6:0] alloc_index;
  logic       alloc_ok;

  always_comb begin
    alloc_index = '0;
    alloc_ok    = 1'b0;
    for (int entry = QUEUE_ENTRIES - 1; entry >= 0; entry--) begin
      if (free[entry]) begin
        alloc_index = 7'(entry);
        alloc_ok    = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Bank arbitration: dispatch, then fetch, then enqueue
  // ------------------------------------------------------------------
  logic [6:0] dispatch_index;
  logic [6:0] fetch_index;
  logic       dispatch_bank;
  logic       fetch_bank;
  logic       enq_bank;
  logic       enq_grant;

  assign dispatch_index = head[dispatch_engine];
  assign fetch_index    = walk[fetch_engine];
  assign dispatch_bank  = dispatch_index[0];
  assign fetch_bank     = fetch_index[0];
  assign enq_bank       = alloc_index[0];

  assign dispatch_grant = dispatch_valid;
  assign fetch_grant    = fetch_valid && !flush && !(dispatch_valid && dispatch_bank == fetch_bank);
  assign enq_ready      = alloc_ok
                        && !(dispatch_valid && dispatch_bank == enq_bank)
                        && !(fetch_grant && fetch_bank == enq_bank);
  assign enq_grant      = enq_valid && enq_ready;

  // ------------------------------------------------------------------
  // SRAM input registers, one set per bank
  // ------------------------------------------------------------------
  logic         bank_enable [2];
  logic         bank_write  [2];
  logic [5:0]   bank_row    [2];
  logic [255:0] bank_data   [2];
  logic [255:0] bank_read   [2];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!rst_n) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank]  <= 1'b0;
      end else begin
        bank_enable[bank] <= (dispatch_grant && dispatch_bank == 1'(bank))
                           || (fetch_grant && fetch_bank == 1'(bank))
                           || (enq_grant && enq_bank == 1'(bank));
        bank_write[bank]  <= enq_grant && enq_bank == 1'(bank)
                           && !(dispatch_grant && dispatch_bank == 1'(bank))
                           && !(fetch_grant && fetch_bank == 1'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (dispatch_grant && dispatch_bank == 1'(bank)) begin
        bank_row[bank] <= dispatch_index[6:1];
      end else if (fetch_grant && fetch_bank == 1'(bank)) begin
        bank_row[bank] <= fetch_index[6:1];
      end else begin
        bank_row[bank] <= alloc_index[6:1];
      end
      bank_data[bank] <= enq_word;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sge_desc_ram u_ram (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_row[bank]),
      .write_data (bank_data[bank]),
      .read_data  (bank_read[bank])
    );
  end

  // ------------------------------------------------------------------
  // Read pipelines
  // ------------------------------------------------------------------
  logic       fetch_stage1;
  logic [2:0] fetch_engine1;
  logic [6:0] fetch_index1;
  logic       dispatch_stage1;
  logic [2:0] dispatch_engine1;
  logic       dispatch_bank1;
  logic       dispatch_skip1;
  logic       fetch_bank2;
  logic       dispatch_bank2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_stage1       <= 1'b0;
      fetch_rsp_valid    <= 1'b0;
      dispatch_stage1    <= 1'b0;
      dispatch_rsp_valid <= 1'b0;
    end else begin
      fetch_stage1       <= fetch_grant;
      fetch_rsp_valid    <= fetch_stage1 && !flush;
      dispatch_stage1    <= dispatch_grant;
      dispatch_rsp_valid <= dispatch_stage1;
    end
  end

  always_ff @(posedge clk) begin
    fetch_engine1       <= fetch_engine;
    fetch_index1        <= fetch_index;
    fetch_rsp_engine    <= fetch_engine1;
    fetch_rsp_index     <= fetch_index1;
    fetch_bank2         <= fetch_index1[0];
    dispatch_engine1    <= dispatch_engine;
    dispatch_bank1      <= dispatch_bank;
    dispatch_skip1      <= skip[dispatch_index];
    dispatch_rsp_engine <= dispatch_engine1;
    dispatch_rsp_skip   <= dispatch_skip1;
    dispatch_bank2      <= dispatch_bank1;
  end

  assign fetch_rsp_word    = bank_read[fetch_bank2];
  assign dispatch_rsp_word = bank_read[dispatch_bank2];

  // ------------------------------------------------------------------
  // List updates
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (!rst_n) begin
        head[engine]      <= '0;
        walk[engine]      <= '0;
        tail[engine]      <= '0;
        total[engine]     <= '0;
        unfetched[engine] <= '0;
        ready_cnt[engine] <= '0;
      end else begin
        logic append;
        logic fetched;
        logic sent;
        logic [7:0] total_after;
        logic [7:0] unfetched_left;
        logic [6:0] head_next;

        append         = enq_grant && enq_engine == 3'(engine);
        fetched        = fetch_grant && fetch_engine == 3'(engine);
        sent           = dispatch_grant && dispatch_engine == 3'(engine);
        total_after    = total[engine] - 8'(sent);
        unfetched_left = unfetched[engine] - 8'(fetched);

        head_next = head[engine];
        if (sent) begin
          head_next = next_entry[head[engine]];
        end
        if (append && total_after == 8'd0) begin
          head_next = alloc_index;
        end
        head[engine] <= head_next;

        if (append) begin
          tail[engine] <= alloc_index;
        end
        total[engine] <= total_after + 8'(append);

        // A flush rewinds the walk to the first entry not yet sent
        if (flush) begin
          walk[engine]      <= head_next;
          unfetched[engine] <= total_after + 8'(append);
          ready_cnt[engine] <= '0;
        end else begin
          if (append && unfetched_left == 8'd0) begin
            walk[engine] <= alloc_index;
          end else if (fetched) begin
            walk[engine] <= next_entry[walk[engine]];
          end
          unfetched[engine] <= unfetched_left + 8'(append);
          ready_cnt[engine] <= ready_cnt[engine] + 8'(walked[engine]) - 8'(sent);
        end
      end
    end
  end

  // Link the new entry behind the engine's tail
  always_ff @(posedge clk) begin
    if (enq_grant && total[enq_engine] != 8'(dispatch_grant && dispatch_engine == enq_engine)) begin
      next_entry[tail[enq_engine]] <= alloc_index;
    end
  end

  // ------------------------------------------------------------------
  // Free entries and skip marks
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free       <= '1;
      free_count <= 8'(QUEUE_ENTRIES);
    end else begin
      for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
        if (enq_grant && alloc_index == 7'(entry)) begin
          free[entry] <= 1'b0;
        end else if (dispatch_grant && dispatch_index == 7'(entry)) begin
          free[entry] <= 1'b1;
        end
      end
      free_count <= free_count - 8'(enq_grant) + 8'(dispatch_grant);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
      if (!rst_n) begin
        skip[entry] <= 1'b0;
      end else if (enq_grant && alloc_index == 7'(entry)) begin
        skip[entry] <= 1'b0;
      end else if (skip_set && skip_index == 7'(entry)) begin
        skip[entry] <= 1'b1;
      end
    end
  end

endmodule
