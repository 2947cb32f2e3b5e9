// =====================================================================
// sge_ctl_complete.sv
// Completion FIFO, cpl port and job retirement
// =====================================================================

module sge_ctl_complete
  import sge_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Completion chain, column 0
  input  logic                 in_valid,
  input  logic [2:0]           in_engine,
  input  logic [CPL_REC_W-1:0] in_data,
  output logic                 in_ready,

  // Completion port
  output logic                 cpl_valid,
  input  logic                 cpl_ready,
  output logic [CPL_W-1:0]     cpl_data,

  // Retired jobs
  output logic                 retire_valid,
  output logic [2:0]           retire_engine,
  output logic [SEQ_W-1:0]     retire_seq
);

  logic take;
  logic fifo_full;

  assign in_ready = !fifo_full;
  assign take     = in_valid && !fifo_full;

  // ------------------------------------------------------------------
  // Retire in the fence map and the engine's job count
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    retire_engine <= in_engine;
    retire_seq    <= in_data[CPL_REC_W-1:CPL_W];
  end

  // ------------------------------------------------------------------
  // Completion FIFO, its head is the port register
  // ------------------------------------------------------------------
  sge_ctl_fifo #(
    .WIDTH (CPL_W),
    .DEPTH (4)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (1'b0),
    .push       (take),
    .push_data  (in_data[CPL_W-1:0]),
    .pop        (cpl_valid && cpl_ready),
    .head_valid (cpl_valid),
    .head_data  (cpl_data),
    .full       (fifo_full)
  );

endmodule
