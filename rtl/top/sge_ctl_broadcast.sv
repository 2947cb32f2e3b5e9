// =====================================================================
// sge_ctl_broadcast.sv
// Read-data broadcast with owner queue and credits
// =====================================================================

module sge_ctl_broadcast
  import sge_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hold,

  // Owner of each request, in request order
  input  logic                   owner_push,
  input  logic [2:0]             owner_engine,
  input  logic [SEQ_W-1:0]       owner_seq,

  // Response FIFO head
  input  logic                   rd_rsp_valid,
  input  logic [BEAT_W-1:0]      rd_rsp_data,
  input  logic                   rd_rsp_fault,
  output logic                   rd_rsp_pop,

  // To the scheduler
  output logic                   release_valid,
  output logic [2:0]             release_engine,
  output logic                   fault_valid,
  output logic [2:0]             fault_engine,
  output logic [SEQ_W-1:0]       fault_seq,

  // Engines
  output logic [ENGINES-1:0]     eng_rdb_valid,
  output logic [BEAT_W-1:0]      eng_rdb_data,
  output logic                   eng_rdb_fault,
  input  logic [ENGINES-1:0]     eng_rdb_credit
);

  // ------------------------------------------------------------------
  // Owner queue
  // ------------------------------------------------------------------
  logic             owner_valid;
  logic [2:0]       head_engine;
  logic [SEQ_W-1:0] head_seq;
  logic             owner_full;

  sge_ctl_fifo #(
    .WIDTH (3 + SEQ_W),
    .DEPTH (RSP_ENTRIES)
  ) u_owner (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (hold),
    .push       (owner_push),
    .push_data  ({owner_engine, owner_seq}),
    .pop        (rd_rsp_pop),
    .head_valid (owner_valid),
    .head_data  ({head_engine, head_seq}),
    .full       (owner_full)
  );

  // Reservations keep the owner queue from overflowing
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(owner_push && owner_full));
    end
  end

  // ------------------------------------------------------------------
  // Landing credits
  // ------------------------------------------------------------------
  // A returned credit counts in the cycle after it is registered, which
  // keeps the top's share of the loop at three cycles.
  logic [ENGINES-1:0] credit_back;
  logic [2:0]         credits [ENGINES];
  logic [ENGINES-1:0] can_send;

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      credit_back <= '0;
    end else begin
      credit_back <= eng_rdb_credit;
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      can_send[e] = (credits[e] != '0) || credit_back[e];
    end
  end

  assign rd_rsp_pop = rd_rsp_valid && owner_valid && can_send[head_engine] && !hold;

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      for (int e = 0; e < ENGINES; e++) begin
        credits[e] <= 3'(LANDING_DEPTH);
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        credits[e] <= credits[e] + 3'(credit_back[e])
                      - 3'(rd_rsp_pop && head_engine == 3'(e));
      end
    end
  end

  assign release_valid  = rd_rsp_pop;
  assign release_engine = head_engine;

  // ------------------------------------------------------------------
  // Two register stages
  // ------------------------------------------------------------------
  logic              near_valid;
  logic [2:0]        near_engine;
  logic [BEAT_W-1:0] near_data;
  logic              near_fault;
  logic [SEQ_W-1:0]  near_seq;

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      near_valid    <= 1'b0;
      eng_rdb_valid <= '0;
    end else begin
      near_valid <= rd_rsp_pop;
      for (int e = 0; e < ENGINES; e++) begin
        eng_rdb_valid[e] <= near_valid && near_engine == 3'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_rsp_pop) begin
      near_engine <= head_engine;
      near_data   <= rd_rsp_data;
      near_fault  <= rd_rsp_fault;
      near_seq    <= head_seq;
    end
    if (near_valid) begin
      eng_rdb_data  <= near_data;
      eng_rdb_fault <= near_fault;
    end
  end

  assign fault_valid  = near_valid && near_fault;
  assign fault_engine = near_engine;
  assign fault_seq    = near_seq;

endmodule
