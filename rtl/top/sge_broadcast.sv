// =====================================================================
// sge_broadcast.sv
// Read-data broadcast to the engines with per-engine credits
// =====================================================================

module sge_broadcast
  import sge_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                hold,

  // Response FIFO head
  input  logic                rd_rsp_valid,
  input  logic [255:0]        rd_rsp_data,
  input  logic                rd_rsp_fault,
  output logic                rd_rsp_pop,

  // Owner of the head
  input  logic                owner_valid,
  input  logic [2:0]          owner_engine,
  input  logic [7:0]          owner_seq,
  output logic                owner_pop,

  // Fault seen, for the scheduler's skip
  output logic                fault_seen,
  output logic [2:0]          fault_engine,
  output logic [7:0]          fault_seq,

  // Engines
  output logic [ENGINES-1:0]  eng_rdb_valid,
  output logic [255:0]        eng_rdb_data,
  output logic                eng_rdb_fault,
  input  logic [ENGINES-1:0]  eng_rdb_credit
);

  localparam int CREDIT_W = $clog2(LANDING_DEPTH + 1);

  logic [CREDIT_W-1:0] credit [ENGINES];
  logic                send;

  assign send       = rd_rsp_valid && owner_valid && credit[owner_engine] != '0 && !hold;
  assign rd_rsp_pop = send;
  assign owner_pop  = send;

  // ------------------------------------------------------------------
  // Credits
  // ------------------------------------------------------------------
  // Returned credits count at once, to keep the loop within six cycles
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (!rst_n || flush) begin
        credit[engine] <= CREDIT_W'(LANDING_DEPTH);
      end else begin
        credit[engine] <= credit[engine]
                        + CREDIT_W'(eng_rdb_credit[engine])
                        - CREDIT_W'(send && owner_engine == 3'(engine));
      end
    end
  end

  // ------------------------------------------------------------------
  // Two register stages; the second sits mid-spine
  // ------------------------------------------------------------------
  logic [ENGINES-1:0] stage1_valid;
  logic [255:0]       stage1_data;
  logic               stage1_fault;
  logic [2:0]         stage1_engine;
  logic [7:0]         stage1_seq;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage1_valid  <= '0;
      eng_rdb_valid <= '0;
    end else begin
      stage1_valid  <= send ? ENGINES'(1) << owner_engine : '0;
      eng_rdb_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_data   <= rd_rsp_data;
    stage1_fault  <= rd_rsp_fault;
    stage1_engine <= owner_engine;
    stage1_seq    <= owner_seq;
    eng_rdb_data  <= stage1_data;
    eng_rdb_fault <= stage1_fault;
  end

  assign fault_seen   = stage1_valid != '0 && stage1_fault;
  assign fault_engine = stage1_engine;
  assign fault_seq    = stage1_seq;

endmodule
