// =====================================================================
// sge_fault_store.sv
// Context saves from the engines and loads for resumes
// =====================================================================

module sge_fault_store
  import sge_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Saves, one outstanding per engine
  input  logic [ENGINES-1:0]            eng_ctx_save_valid,
  input  logic [ENGINES-1:0][TAG_W-1:0] eng_ctx_save_tag,
  input  logic [ENGINES-1:0][CTX_W-1:0] eng_ctx_save_data,
  output logic [ENGINES-1:0]            eng_ctx_save_credit,

  // Loads for the dispatcher
  input  logic                          load_valid,
  input  logic [7:0]                    load_tag,
  output logic                          load_grant,
  output logic                          load_rsp_valid,
  output logic [127:0]                  load_rsp_data
);

  // ------------------------------------------------------------------
  // Held saves
  // ------------------------------------------------------------------
  logic [ENGINES-1:0] save_held;
  logic [TAG_W-1:0]   save_tag  [ENGINES];
  logic [CTX_W-1:0]   save_data [ENGINES];
  logic               save_go;
  logic [2:0]         save_engine;

  always_comb begin
    save_go     = 1'b0;
    save_engine = '0;
    for (int engine = ENGINES - 1; engine >= 0; engine--) begin
      if (save_held[engine]) begin
        save_go     = 1'b1;
        save_engine = 3'(engine);
      end
    end
  end

  // A save wins the port; the load waits a cycle
  assign load_grant = load_valid && !save_go;

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (!rst_n) begin
        save_held[engine] <= 1'b0;
      end else if (eng_ctx_save_valid[engine]) begin
        save_held[engine] <= 1'b1;
      end else if (save_go && save_engine == 3'(engine)) begin
        save_held[engine] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (eng_ctx_save_valid[engine]) begin
        save_tag[engine]  <= eng_ctx_save_tag[engine];
        save_data[engine] <= eng_ctx_save_data[engine];
      end
    end
  end

  // ------------------------------------------------------------------
  // SRAM access
  // ------------------------------------------------------------------
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_data;
  logic         load_stage1;
  logic [ENGINES-1:0] written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable          <= 1'b0;
      ram_write           <= 1'b0;
      load_stage1         <= 1'b0;
      load_rsp_valid      <= 1'b0;
      written             <= '0;
      eng_ctx_save_credit <= '0;
    end else begin
      ram_enable          <= save_go || load_grant;
      ram_write           <= save_go;
      load_stage1         <= load_grant;
      load_rsp_valid      <= load_stage1;
      written             <= save_go ? ENGINES'(1) << save_engine : '0;
      eng_ctx_save_credit <= written;
    end
  end

  always_ff @(posedge clk) begin
    ram_address <= save_go ? save_tag[save_engine] : load_tag;
    ram_data    <= save_data[save_engine];
  end

  sge_ctx_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_data),
    .read_data  (load_rsp_data)
  );

endmodule
