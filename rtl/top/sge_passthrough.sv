// =====================================================================
// sge_passthrough.sv
// South to north bus, two mesh_clk stages
// =====================================================================

module sge_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] pt_in_data,
  input  logic [31:0]  pt_in_ctrl,
  output logic [511:0] pt_out_data,
  output logic [31:0]  pt_out_ctrl
);

  logic [511:0] data_stage;
  logic [31:0]  ctrl_stage;

  // Data stages
  always_ff @(posedge clk) begin
    data_stage  <= pt_in_data;
    pt_out_data <= data_stage;
  end

  // Control stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_stage  <= '0;
      pt_out_ctrl <= '0;
    end else begin
      ctrl_stage  <= pt_in_ctrl;
      pt_out_ctrl <= ctrl_stage;
    end
  end

endmodule
