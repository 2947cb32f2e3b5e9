// =====================================================================
// sge_ctl_chain.sv
// Chain of column stages from the engines westward
// =====================================================================

module sge_ctl_chain
  import sge_pkg::*;
#(
  parameter int WIDTH          = CPL_REC_W,
  parameter int DEPTH          = CPL_CREDITS,
  parameter bit RETURN_ON_MOVE = 1'b1
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Engines
  input  logic [ENGINES-1:0]            eng_valid,
  input  logic [ENGINES-1:0][WIDTH-1:0] eng_data,
  input  logic [ENGINES-1:0]            eng_release,
  output logic [ENGINES-1:0]            eng_credit,

  // Stream leaving column 0
  output logic                          out_valid,
  output logic [2:0]                    out_engine,
  output logic [WIDTH-1:0]              out_data,
  input  logic                          out_ready
);

  localparam int COLUMNS = ENGINES / 2;

  // Stream leaving each column westward, and one idle stream east of the last
  logic [COLUMNS:0]            column_valid;
  logic [COLUMNS:0][WIDTH+2:0] column_data;
  logic [COLUMNS:0]            column_ready;
  logic [COLUMNS:0][3:0]       column_engines;

  assign column_valid[COLUMNS]   = 1'b0;
  assign column_data[COLUMNS]    = '0;
  assign column_engines[COLUMNS] = '0;

  // Column 0 is the westmost. Column c joins engine 2c (north), engine
  // 2c+1 (south) and the stream of the columns east of it.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    sge_ctl_chain_stage #(
      .WIDTH          (WIDTH),
      .DEPTH          (DEPTH),
      .COLUMN         (column),
      .HAS_EAST       (column < COLUMNS - 1),
      .RETURN_ON_MOVE (RETURN_ON_MOVE)
    ) u_stage (
      .clk           (clk),
      .rst_n         (rst_n),
      .north_valid   (eng_valid[2*column]),
      .north_data    (eng_data[2*column]),
      .north_release (eng_release[2*column]),
      .north_credit  (eng_credit[2*column]),
      .south_valid   (eng_valid[2*column+1]),
      .south_data    (eng_data[2*column+1]),
      .south_release (eng_release[2*column+1]),
      .south_credit  (eng_credit[2*column+1]),
      .east_valid    (column_valid[column+1]),
      .east_data     (column_data[column+1]),
      .east_ready    (column_ready[column+1]),
      .east_engines  (column_engines[column+1]),
      .out_valid     (column_valid[column]),
      .out_data      (column_data[column]),
      .out_ready     (column_ready[column]),
      .out_engines   (column_engines[column])
    );
  end

  assign out_valid       = column_valid[0];
  assign out_engine      = column_data[0][WIDTH+2:WIDTH];
  assign out_data        = column_data[0][WIDTH-1:0];
  assign column_ready[0] = out_ready;

  // The last column has no east input and never grants it
  // Checked from the first reset on, since the state is arbitrary before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!column_ready[COLUMNS])
        else $error("chain granted the stream east of its last column");
    end
  end

endmodule
