// =====================================================================
// sge_engine.sv
// Partition stand-in with an unreset completion valid
// =====================================================================

// The reset check must fail on this module: cpl_valid comes from a
// register that no reset clears, and every other output is tied.

module sge_engine (
  input  logic         eng_clk,
  input  logic         ring_clk,
  input  logic         eng_rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [2:0]   engine_id,
  input  logic         dsp_valid,
  input  logic [143:0] dsp_data,
  input  logic         dsp_flush,
  output logic         dsp_credit,
  input  logic         ctx_load_valid,
  input  logic [127:0] ctx_load_data,
  input  logic         rdb_valid,
  input  logic [255:0] rdb_data,
  input  logic         rdb_fault,
  output logic         rdb_credit,
  output logic         wra_valid,
  output logic [42:0]  wra_addr,
  output logic [255:0] wra_data,
  output logic [4:0]   wra_first,
  output logic [4:0]   wra_final,
  output logic         wra_empty,
  output logic         wra_last,
  input  logic         wra_ready,
  input  logic         wra_done,
  output logic         wrb_valid,
  output logic [42:0]  wrb_addr,
  output logic [255:0] wrb_data,
  output logic [4:0]   wrb_first,
  output logic [4:0]   wrb_final,
  output logic         wrb_empty,
  output logic         wrb_last,
  input  logic         wrb_ready,
  input  logic         wrb_done,
  output logic         ctx_save_valid,
  output logic [7:0]   ctx_save_tag,
  output logic [127:0] ctx_save_data,
  input  logic         ctx_save_credit,
  output logic         cpl_valid,
  output logic [87:0]  cpl_data,
  input  logic         cpl_credit,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data
);

  // Completion valid without reset
  always_ff @(posedge eng_clk) begin
    cpl_valid <= ~cpl_valid;
  end

  assign scan_out       = '0;
  assign dsp_credit     = 1'b0;
  assign rdb_credit     = 1'b0;
  assign wra_valid      = 1'b0;
  assign wra_addr       = '0;
  assign wra_data       = '0;
  assign wra_first      = '0;
  assign wra_final      = '0;
  assign wra_empty      = 1'b0;
  assign wra_last       = 1'b0;
  assign wrb_valid      = 1'b0;
  assign wrb_addr       = '0;
  assign wrb_data       = '0;
  assign wrb_first      = '0;
  assign wrb_final      = '0;
  assign wrb_empty      = 1'b0;
  assign wrb_last       = 1'b0;
  assign ctx_save_valid = 1'b0;
  assign ctx_save_tag   = '0;
  assign ctx_save_data  = '0;
  assign cpl_data       = '0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data  = '0;

endmodule
