// =====================================================================
// sge_ctl_fault_store.sv
// Context saves from the save chain and loads for resumes
// =====================================================================

module sge_ctl_fault_store
  import sge_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Save chain, column 0
  input  logic               save_valid,
  input  logic [2:0]         save_engine,
  input  logic [TAG_W-1:0]   save_tag,
  input  logic [CTX_W-1:0]   save_data,
  output logic [ENGINES-1:0] save_written,

  // Loads
  input  logic               load_request,
  input  logic [TAG_W-1:0]   load_tag,
  output logic               load_grant,
  output logic               load_data_valid,
  output logic [CTX_W-1:0]   load_data
);

  // ------------------------------------------------------------------
  // Fault store, the save wins the port
  // ------------------------------------------------------------------
  // A save is written in the cycle it arrives, so the chain needs no
  // ready. The load waits for a cycle without a save.
  assign load_grant = load_request && !save_valid;

  sge_ctx_ram u_ctx_ram (
    .clk        (clk),
    .enable     (save_valid || load_request),
    .write      (save_valid),
    .tag        (save_valid ? save_tag : load_tag),
    .write_data (save_data),
    .read_data  (load_data)
  );

  // ------------------------------------------------------------------
  // Written saves and load data
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_written    <= '0;
      load_data_valid <= 1'b0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        save_written[e] <= save_valid && save_engine == 3'(e);
      end
      load_data_valid <= load_grant;
    end
  end

endmodule
