// =====================================================================
// sge_ctl_fault_store.sv
// Context saves from the engines and loads for resumes
// =====================================================================

module sge_ctl_fault_store
  import sge_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Saves
  input  logic [ENGINES-1:0]            eng_ctx_save_valid,
  input  logic [ENGINES-1:0][TAG_W-1:0] eng_ctx_save_tag,
  input  logic [ENGINES-1:0][CTX_W-1:0] eng_ctx_save_data,
  output logic [ENGINES-1:0]            eng_ctx_save_credit,

  // Loads
  input  logic                          load_request,
  input  logic [TAG_W-1:0]              load_tag,
  output logic                          load_grant,
  output logic                          load_data_valid,
  output logic [CTX_W-1:0]              load_data
);

  // ------------------------------------------------------------------
  // Save registers, one per engine
  // ------------------------------------------------------------------
  logic [ENGINES-1:0] save_valid;
  logic [TAG_W-1:0]   save_tag  [ENGINES];
  logic [CTX_W-1:0]   save_data [ENGINES];
  logic [ENGINES-1:0] save_pick;
  logic [2:0]         save_index;
  logic               save_any;

  sge_ctl_arbiter #(
    .N (ENGINES)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (save_valid),
    .advance     (1'b1),
    .grant       (save_pick),
    .grant_index (save_index),
    .any         (save_any)
  );

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (eng_ctx_save_valid[e]) begin
        save_tag[e]  <= eng_ctx_save_tag[e];
        save_data[e] <= eng_ctx_save_data[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_valid          <= '0;
      eng_ctx_save_credit <= '0;
      load_data_valid     <= 1'b0;
    end else begin
      save_valid          <= (save_valid & ~save_pick) | eng_ctx_save_valid;
      eng_ctx_save_credit <= save_pick;
      load_data_valid     <= load_grant;
    end
  end

  // ------------------------------------------------------------------
  // Fault store, the save wins the port
  // ------------------------------------------------------------------
  assign load_grant = load_request && !save_any;

  sge_ctx_ram u_ctx_ram (
    .clk        (clk),
    .enable     (save_any || load_request),
    .write      (save_any),
    .tag        (save_any ? save_tag[save_index] : load_tag),
    .write_data (save_data[save_index]),
    .read_data  (load_data)
  );

endmodule
