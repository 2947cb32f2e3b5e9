// =====================================================================
// sge_scheduler.sv
// Read scheduler: list walk, request issue and owner queue
// =====================================================================

module sge_scheduler
  import sge_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,

  // Queue fetch
  input  logic [ENGINES-1:0]  fetchable,
  output logic                fetch_valid,
  output logic [2:0]          fetch_engine,
  input  logic                fetch_grant,
  input  logic                fetch_rsp_valid,
  input  logic [2:0]          fetch_rsp_engine,
  input  logic [6:0]          fetch_rsp_index,
  input  logic [255:0]        fetch_rsp_word,

  // Queue progress
  output logic [ENGINES-1:0]  walked,
  output logic                skip_set,
  output logic [6:0]          skip_index,

  // Fence
  input  logic [7:0]          oldest,

  // Request FIFO
  output logic                rd_req_valid,
  input  logic                rd_req_ready,
  output logic [42:0]         rd_req_addr,

  // Owner queue, popped by the broadcast
  output logic                owner_valid,
  output logic [2:0]          owner_engine,
  output logic [7:0]          owner_seq,
  input  logic                owner_pop,

  // A faulted beat left for its engine
  input  logic                fault_seen,
  input  logic [2:0]          fault_engine,
  input  logic [7:0]          fault_seq
);

  localparam int SLOTS = 2;

  // ------------------------------------------------------------------
  // Walked descriptors of each engine, in list order
  // ------------------------------------------------------------------
  logic [42:0] slot_addr  [ENGINES][SLOTS];
  logic [11:0] slot_left  [ENGINES][SLOTS];
  logic [7:0]  slot_seq   [ENGINES][SLOTS];
  logic        slot_fence [ENGINES][SLOTS];
  logic        slot_start [ENGINES][SLOTS];
  logic [1:0]  slot_count [ENGINES];
  logic        slot_read  [ENGINES];
  logic        slot_write [ENGINES];
  logic [1:0]  pending    [ENGINES];
  logic        skip_on    [ENGINES];
  logic [7:0]  skip_seq   [ENGINES];
  logic [7:0]  in_flight  [ENGINES];
  logic [7:0]  reserved;

  // ------------------------------------------------------------------
  // Fetch choice, round robin
  // ------------------------------------------------------------------
  logic [ENGINES-1:0] fetch_want;
  logic [2:0]         fetch_last;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_want
    assign fetch_want[engine] = fetchable[engine] && (slot_count[engine] + pending[engine]) < 2'(SLOTS);
  end

  always_comb begin
    fetch_valid  = 1'b0;
    fetch_engine = '0;
    for (int step = ENGINES; step >= 1; step--) begin
      logic [2:0] candidate;
      candidate = fetch_last + 3'(step);
      if (fetch_want[candidate]) begin
        fetch_valid  = !flush;
        fetch_engine = candidate;
      end
    end
  end

  // ------------------------------------------------------------------
  // Head of each engine
  // ------------------------------------------------------------------
  logic [ENGINES-1:0] head_valid;
  logic [ENGINES-1:0] head_issue;
  logic [42:0]        head_addr [ENGINES];
  logic [11:0]        head_left [ENGINES];
  logic [7:0]         head_seq  [ENGINES];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_head
    logic blocked;
    assign head_valid[engine] = slot_count[engine] != 2'd0;
    assign head_addr[engine]  = slot_addr[engine][slot_read[engine]];
    assign head_left[engine]  = slot_left[engine][slot_read[engine]];
    assign head_seq[engine]   = slot_seq[engine][slot_read[engine]];
    // A fenced job issues nothing until every earlier job has retired
    assign blocked            = slot_fence[engine][slot_read[engine]]
                              && !slot_start[engine][slot_read[engine]]
                              && head_seq[engine] != oldest;
    assign head_issue[engine] = head_valid[engine] && !blocked
                              && in_flight[engine] < 8'(READ_CAP);
  end

  // ------------------------------------------------------------------
  // Request issue, one a cycle, round robin
  // ------------------------------------------------------------------
  logic       out_free;
  logic       issue;
  logic [2:0] issue_engine;
  logic [2:0] issue_last;

  assign out_free = !rd_req_valid || rd_req_ready;

  always_comb begin
    issue        = 1'b0;
    issue_engine = '0;
    for (int step = ENGINES; step >= 1; step--) begin
      logic [2:0] candidate;
      candidate = issue_last + 3'(step);
      if (head_issue[candidate]) begin
        issue        = 1'b1;
        issue_engine = candidate;
      end
    end
    issue = issue && out_free && reserved < 8'(RSP_ENTRIES) && !flush;
  end

  // A descriptor counts as walked once it has its slot or its skip mark,
  // so its record can leave while its reads go out. A record held back
  // until its last read would let a long fragment fill the response FIFO
  // with beats that its engine cannot take.
  always_comb begin
    walked = '0;
    if (fetch_rsp_valid && !flush) begin
      walked[fetch_rsp_engine] = 1'b1;
    end
  end


  // ------------------------------------------------------------------
  // Per-engine state
  // ------------------------------------------------------------------
  logic [4:0]  rsp_offset;
  logic [15:0] rsp_length;
  logic [16:0] rsp_end;
  logic [11:0] rsp_beats;
  logic [7:0]  rsp_seq;
  logic        rsp_skip;

  assign rsp_offset = fetch_rsp_word[4:0];
  assign rsp_length = fetch_rsp_word[63:48];
  assign rsp_end    = 17'(rsp_offset) + 17'(rsp_length) + 17'd31;
  assign rsp_beats  = rsp_end[16:5];
  assign rsp_seq    = fetch_rsp_word[179:172];
  assign rsp_skip   = skip_on[fetch_rsp_engine] && skip_seq[fetch_rsp_engine] == rsp_seq;

  assign skip_set   = fetch_rsp_valid && !flush && rsp_skip;
  assign skip_index = fetch_rsp_index;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fetch_last <= '0;
      issue_last <= '0;
    end else begin
      if (fetch_valid && fetch_grant) begin
        fetch_last <= fetch_engine;
      end
      if (issue) begin
        issue_last <= issue_engine;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (!rst_n || flush) begin
        slot_count[engine] <= '0;
        slot_read[engine]  <= 1'b0;
        slot_write[engine] <= 1'b0;
        pending[engine]    <= '0;
        skip_on[engine]    <= 1'b0;
        in_flight[engine]  <= '0;
      end else begin
        logic requested;
        logic arrived;
        logic leaves;

        requested = fetch_valid && fetch_grant && fetch_engine == 3'(engine);
        arrived   = fetch_rsp_valid && fetch_rsp_engine == 3'(engine);
        leaves    = issue && issue_engine == 3'(engine) && head_left[engine] == 12'd1;

        pending[engine]    <= pending[engine] + 2'(requested) - 2'(arrived);
        slot_count[engine] <= slot_count[engine] + 2'(arrived && !rsp_skip) - 2'(leaves);
        if (arrived && !rsp_skip) begin
          slot_write[engine] <= ~slot_write[engine];
        end
        if (leaves) begin
          slot_read[engine] <= ~slot_read[engine];
        end

        // The skip covers later descriptors of the faulted job only
        if (fault_seen && fault_engine == 3'(engine)) begin
          skip_on[engine]  <= 1'b1;
          skip_seq[engine] <= fault_seq;
        end else if (arrived && !rsp_skip) begin
          skip_on[engine] <= 1'b0;
        end

        in_flight[engine] <= in_flight[engine]
                           + 8'(issue && issue_engine == 3'(engine))
                           - 8'(owner_pop && owner_engine == 3'(engine));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (fetch_rsp_valid && !rsp_skip && fetch_rsp_engine == 3'(engine) && slot_write[engine] == 1'(slot)) begin
          slot_addr[engine][slot]  <= fetch_rsp_word[47:5];
          slot_left[engine][slot]  <= rsp_beats;
          slot_seq[engine][slot]   <= rsp_seq;
          slot_fence[engine][slot] <= fetch_rsp_word[168] && fetch_rsp_word[170];
          slot_start[engine][slot] <= 1'b0;
        end else if (issue && issue_engine == 3'(engine) && slot_read[engine] == 1'(slot)) begin
          slot_addr[engine][slot]  <= slot_addr[engine][slot] + 43'd1;
          slot_left[engine][slot]  <= slot_left[engine][slot] - 12'd1;
          slot_start[engine][slot] <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Request register and reservations
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      rd_req_valid <= 1'b0;
      reserved     <= '0;
    end else begin
      if (issue) begin
        rd_req_valid <= 1'b1;
      end else if (rd_req_ready) begin
        rd_req_valid <= 1'b0;
      end
      reserved <= reserved + 8'(issue) - 8'(owner_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_req_addr <= head_addr[issue_engine];
    end
  end

  // ------------------------------------------------------------------
  // Owner queue, in request order
  // ------------------------------------------------------------------
  logic [10:0] owner_entry [RSP_ENTRIES];
  logic [6:0]  owner_write;
  logic [6:0]  owner_read;
  logic [7:0]  owner_count;

  assign owner_valid  = owner_count != 8'd0;
  assign owner_engine = owner_entry[owner_read][10:8];
  assign owner_seq    = owner_entry[owner_read][7:0];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      owner_write <= '0;
      owner_read  <= '0;
      owner_count <= '0;
    end else begin
      if (issue) begin
        owner_write <= owner_write + 7'd1;
      end
      if (owner_pop) begin
        owner_read <= owner_read + 7'd1;
      end
      owner_count <= owner_count + 8'(issue) - 8'(owner_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      owner_entry[owner_write] <= {issue_engine, head_seq[issue_engine]};
    end
  end

endmodule
