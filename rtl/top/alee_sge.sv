// =====================================================================
// alee_sge.sv
// Alee-SGE block top
// =====================================================================

module alee_sge
  import sge_pkg::*;
(
  input  logic         eng_clk,
  input  logic         mesh_clk,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         eng_rst_n,
  input  logic         mesh_rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [63:0]  scan_in,
  output logic [63:0]  scan_out,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [255:0] desc_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [79:0]  cpl_data,

  output logic         fr_req_valid,
  input  logic         fr_req_ready,
  output logic [42:0]  fr_req_addr,
  input  logic         fr_rsp_valid,
  output logic         fr_rsp_ready,
  input  logic [255:0] fr_rsp_data,
  input  logic         fr_rsp_fault,

  output logic         wa_valid,
  input  logic         wa_ready,
  output logic [42:0]  wa_addr,
  output logic [255:0] wa_data,
  output logic [31:0]  wa_strb,
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [42:0]  wb_addr,
  output logic [255:0] wb_data,
  output logic [31:0]  wb_strb,

  input  logic [511:0] pt_in_data,
  input  logic [31:0]  pt_in_ctrl,
  output logic [511:0] pt_out_data,
  output logic [31:0]  pt_out_ctrl,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data
);

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------
  logic eng_clk_root;
  logic mesh_clk_root;
  logic ring_clk_root;
  logic eng_rst_sync_n;
  logic mesh_rst_sync_n;
  logic mesh_port_rst_n;
  logic ring_rst_sync_n;
  logic eng_fab_rst_n;
  logic mesh_fab_rst_n;
  logic ring_rst_eng_n;

  sge_clocks_resets u_clocks_resets (
    .eng_clk_in      (eng_clk),
    .mesh_clk_in     (mesh_clk),
    .ring_clk_in     (ring_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .eng_rst_in_n    (eng_rst_n),
    .mesh_rst_in_n   (mesh_rst_n),
    .ring_rst_in_n   (ring_rst_n),
    .eng_clk         (eng_clk_root),
    .mesh_clk        (mesh_clk_root),
    .ring_clk        (ring_clk_root),
    .eng_rst_n       (eng_rst_sync_n),
    .mesh_rst_n      (mesh_rst_sync_n),
    .mesh_port_rst_n (mesh_port_rst_n),
    .ring_rst_n      (ring_rst_sync_n),
    .eng_fab_rst_n   (eng_fab_rst_n),
    .mesh_fab_rst_n  (mesh_fab_rst_n),
    .ring_rst_eng_n  (ring_rst_eng_n)
  );

  // ------------------------------------------------------------------
  // Engine-facing nets
  // ------------------------------------------------------------------
  logic [ENGINES-1:0]         dsp_valid;
  logic [143:0]               dsp_data;
  logic                       dsp_flush;
  logic [ENGINES-1:0]         dsp_credit;
  logic [ENGINES-1:0]         ctx_load_valid;
  logic [127:0]               ctx_load_data;
  logic [ENGINES-1:0]         rdb_valid;
  logic [255:0]               rdb_data;
  logic                       rdb_fault;
  logic [ENGINES-1:0]         rdb_credit;
  logic [ENGINES-1:0]         ctx_save_valid;
  logic [ENGINES-1:0][7:0]    ctx_save_tag;
  logic [ENGINES-1:0][127:0]  ctx_save_data;
  logic [ENGINES-1:0]         ctx_save_credit;
  logic [ENGINES-1:0]         cpl_rec_valid;
  logic [ENGINES-1:0][87:0]   cpl_rec_data;
  logic [ENGINES-1:0]         cpl_rec_credit;

  logic [ENGINES-1:0]         wra_valid;
  logic [ENGINES-1:0][42:0]   wra_addr;
  logic [ENGINES-1:0][255:0]  wra_data;
  logic [ENGINES-1:0][4:0]    wra_first;
  logic [ENGINES-1:0][4:0]    wra_final;
  logic [ENGINES-1:0]         wra_empty;
  logic [ENGINES-1:0]         wra_last;
  logic [ENGINES-1:0]         wra_ready;
  logic [ENGINES-1:0]         wra_done;

  logic [ENGINES-1:0]         wrb_valid;
  logic [ENGINES-1:0][42:0]   wrb_addr;
  logic [ENGINES-1:0][255:0]  wrb_data;
  logic [ENGINES-1:0][4:0]    wrb_first;
  logic [ENGINES-1:0][4:0]    wrb_final;
  logic [ENGINES-1:0]         wrb_empty;
  logic [ENGINES-1:0]         wrb_last;
  logic [ENGINES-1:0]         wrb_ready;
  logic [ENGINES-1:0]         wrb_done;

  // Ring from the top node through engines 0 to 7
  logic [ENGINES:0]           ring_valid;
  logic [ENGINES:0][31:0]     ring_data;

  logic [ENGINES-1:0][7:0]    engine_scan_out;

  // Read path between the control and the crossings
  logic                       rd_req_valid;
  logic                       rd_req_ready;
  logic [42:0]                rd_req_addr;
  logic                       rd_rsp_valid;
  logic [255:0]               rd_rsp_data;
  logic                       rd_rsp_fault;
  logic                       rd_rsp_pop;
  logic                       rsp_taken;
  logic                       draining;

  // ------------------------------------------------------------------
  // Job control
  // ------------------------------------------------------------------
  sge_control u_control (
    .clk                 (eng_clk_root),
    .rst_n               (eng_rst_sync_n),
    .fab_rst_n           (eng_fab_rst_n),
    .ring_clk            (ring_clk_root),
    .ring_rst_n          (ring_rst_sync_n),
    .ring_rst_eng_n      (ring_rst_eng_n),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_data           (desc_data),
    .cpl_valid           (cpl_valid),
    .cpl_ready           (cpl_ready),
    .cpl_data            (cpl_data),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_node_valid     (ring_valid[0]),
    .ring_node_data      (ring_data[0]),
    .eng_dsp_valid       (dsp_valid),
    .eng_dsp_data        (dsp_data),
    .eng_dsp_flush       (dsp_flush),
    .eng_dsp_credit      (dsp_credit),
    .eng_ctx_load_valid  (ctx_load_valid),
    .eng_ctx_load_data   (ctx_load_data),
    .eng_rdb_valid       (rdb_valid),
    .eng_rdb_data        (rdb_data),
    .eng_rdb_fault       (rdb_fault),
    .eng_rdb_credit      (rdb_credit),
    .eng_ctx_save_valid  (ctx_save_valid),
    .eng_ctx_save_tag    (ctx_save_tag),
    .eng_ctx_save_data   (ctx_save_data),
    .eng_ctx_save_credit (ctx_save_credit),
    .eng_cpl_valid       (cpl_rec_valid),
    .eng_cpl_data        (cpl_rec_data),
    .eng_cpl_credit      (cpl_rec_credit),
    .rd_req_valid        (rd_req_valid),
    .rd_req_ready        (rd_req_ready),
    .rd_req_addr         (rd_req_addr),
    .rd_rsp_valid        (rd_rsp_valid),
    .rd_rsp_data         (rd_rsp_data),
    .rd_rsp_fault        (rd_rsp_fault),
    .rd_rsp_pop          (rd_rsp_pop)
  );

  // ------------------------------------------------------------------
  // Read crossings
  // ------------------------------------------------------------------
  sge_read_request u_read_request (
    .eng_clk         (eng_clk_root),
    .eng_fab_rst_n   (eng_fab_rst_n),
    .rd_req_valid    (rd_req_valid),
    .rd_req_ready    (rd_req_ready),
    .rd_req_addr     (rd_req_addr),
    .mesh_clk        (mesh_clk_root),
    .mesh_rst_n      (mesh_rst_sync_n),
    .mesh_port_rst_n (mesh_port_rst_n),
    .mesh_fab_rst_n  (mesh_fab_rst_n),
    .fr_req_valid    (fr_req_valid),
    .fr_req_ready    (fr_req_ready),
    .fr_req_addr     (fr_req_addr),
    .rsp_taken       (rsp_taken),
    .draining        (draining)
  );

  sge_read_response u_read_response (
    .mesh_clk        (mesh_clk_root),
    .mesh_rst_n      (mesh_rst_sync_n),
    .mesh_port_rst_n (mesh_port_rst_n),
    .mesh_fab_rst_n  (mesh_fab_rst_n),
    .fr_rsp_valid    (fr_rsp_valid),
    .fr_rsp_ready    (fr_rsp_ready),
    .fr_rsp_data     (fr_rsp_data),
    .fr_rsp_fault    (fr_rsp_fault),
    .draining        (draining),
    .rsp_taken       (rsp_taken),
    .eng_clk         (eng_clk_root),
    .eng_fab_rst_n   (eng_fab_rst_n),
    .rd_rsp_valid    (rd_rsp_valid),
    .rd_rsp_data     (rd_rsp_data),
    .rd_rsp_fault    (rd_rsp_fault),
    .rd_rsp_pop      (rd_rsp_pop)
  );

  // ------------------------------------------------------------------
  // Write paths
  // ------------------------------------------------------------------
  sge_write_path u_write_a (
    .eng_clk         (eng_clk_root),
    .eng_fab_rst_n   (eng_fab_rst_n),
    .wr_valid        (wra_valid),
    .wr_addr         (wra_addr),
    .wr_data         (wra_data),
    .wr_first        (wra_first),
    .wr_final        (wra_final),
    .wr_empty        (wra_empty),
    .wr_last         (wra_last),
    .wr_ready        (wra_ready),
    .wr_done         (wra_done),
    .mesh_clk        (mesh_clk_root),
    .mesh_rst_n      (mesh_rst_sync_n),
    .mesh_port_rst_n (mesh_port_rst_n),
    .mesh_fab_rst_n  (mesh_fab_rst_n),
    .port_valid      (wa_valid),
    .port_ready      (wa_ready),
    .port_addr       (wa_addr),
    .port_data       (wa_data),
    .port_strb       (wa_strb)
  );

  sge_write_path u_write_b (
    .eng_clk         (eng_clk_root),
    .eng_fab_rst_n   (eng_fab_rst_n),
    .wr_valid        (wrb_valid),
    .wr_addr         (wrb_addr),
    .wr_data         (wrb_data),
    .wr_first        (wrb_first),
    .wr_final        (wrb_final),
    .wr_empty        (wrb_empty),
    .wr_last         (wrb_last),
    .wr_ready        (wrb_ready),
    .wr_done         (wrb_done),
    .mesh_clk        (mesh_clk_root),
    .mesh_rst_n      (mesh_rst_sync_n),
    .mesh_port_rst_n (mesh_port_rst_n),
    .mesh_fab_rst_n  (mesh_fab_rst_n),
    .port_valid      (wb_valid),
    .port_ready      (wb_ready),
    .port_addr       (wb_addr),
    .port_data       (wb_data),
    .port_strb       (wb_strb)
  );

  // ------------------------------------------------------------------
  // Pass-through
  // ------------------------------------------------------------------
  sge_passthrough u_passthrough (
    .clk         (mesh_clk_root),
    .rst_n       (mesh_rst_sync_n),
    .pt_in_data  (pt_in_data),
    .pt_in_ctrl  (pt_in_ctrl),
    .pt_out_data (pt_out_data),
    .pt_out_ctrl (pt_out_ctrl)
  );

  // ------------------------------------------------------------------
  // Engine partitions
  // ------------------------------------------------------------------
  // Each partition synchronizes the reset pins itself on the muxed clocks
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    sge_engine u_engine (
      .eng_clk         (eng_clk_root),
      .ring_clk        (ring_clk_root),
      .eng_rst_n       (eng_rst_n),
      .ring_rst_n      (ring_rst_n),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .scan_in         (scan_in[8*engine +: 8]),
      .scan_out        (engine_scan_out[engine]),
      .engine_id       (3'(engine)),
      .dsp_valid       (dsp_valid[engine]),
      .dsp_data        (dsp_data),
      .dsp_flush       (dsp_flush),
      .dsp_credit      (dsp_credit[engine]),
      .ctx_load_valid  (ctx_load_valid[engine]),
      .ctx_load_data   (ctx_load_data),
      .rdb_valid       (rdb_valid[engine]),
      .rdb_data        (rdb_data),
      .rdb_fault       (rdb_fault),
      .rdb_credit      (rdb_credit[engine]),
      .wra_valid       (wra_valid[engine]),
      .wra_addr        (wra_addr[engine]),
      .wra_data        (wra_data[engine]),
      .wra_first       (wra_first[engine]),
      .wra_final       (wra_final[engine]),
      .wra_empty       (wra_empty[engine]),
      .wra_last        (wra_last[engine]),
      .wra_ready       (wra_ready[engine]),
      .wra_done        (wra_done[engine]),
      .wrb_valid       (wrb_valid[engine]),
      .wrb_addr        (wrb_addr[engine]),
      .wrb_data        (wrb_data[engine]),
      .wrb_first       (wrb_first[engine]),
      .wrb_final       (wrb_final[engine]),
      .wrb_empty       (wrb_empty[engine]),
      .wrb_last        (wrb_last[engine]),
      .wrb_ready       (wrb_ready[engine]),
      .wrb_done        (wrb_done[engine]),
      .ctx_save_valid  (ctx_save_valid[engine]),
      .ctx_save_tag    (ctx_save_tag[engine]),
      .ctx_save_data   (ctx_save_data[engine]),
      .ctx_save_credit (ctx_save_credit[engine]),
      .cpl_valid       (cpl_rec_valid[engine]),
      .cpl_data        (cpl_rec_data[engine]),
      .cpl_credit      (cpl_rec_credit[engine]),
      .ring_in_valid   (ring_valid[engine]),
      .ring_in_data    (ring_data[engine]),
      .ring_out_valid  (ring_valid[engine+1]),
      .ring_out_data   (ring_data[engine+1])
    );
  end

  assign ring_out_valid = ring_valid[ENGINES];
  assign ring_out_data  = ring_data[ENGINES];

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
