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
  // Fabric reset copies
  // ------------------------------------------------------------------
  // The fabric reset synchronizers stand at the east end by the reset
  // pins, and their loads lie mostly in the west band. Every unit takes
  // a registered copy placed by its own loads. All copies of one domain
  // lag its synchronizer by the same cycle, so the units stay in step.
  logic control_fab_rst_n;
  logic request_eng_fab_rst_n;
  logic request_mesh_fab_rst_n;
  logic response_eng_fab_rst_n;
  logic response_mesh_fab_rst_n;

  sge_reset_copy u_control_fab_rst_copy (
    .clk       (eng_clk_root),
    .rst_n_in  (eng_fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (control_fab_rst_n)
  );

  sge_reset_copy u_request_eng_fab_rst_copy (
    .clk       (eng_clk_root),
    .rst_n_in  (eng_fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (request_eng_fab_rst_n)
  );

  sge_reset_copy u_request_mesh_fab_rst_copy (
    .clk       (mesh_clk_root),
    .rst_n_in  (mesh_fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (request_mesh_fab_rst_n)
  );

  sge_reset_copy u_response_eng_fab_rst_copy (
    .clk       (eng_clk_root),
    .rst_n_in  (eng_fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (response_eng_fab_rst_n)
  );

  sge_reset_copy u_response_mesh_fab_rst_copy (
    .clk       (mesh_clk_root),
    .rst_n_in  (mesh_fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (response_mesh_fab_rst_n)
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
    .fab_rst_n           (control_fab_rst_n),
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
    .eng_fab_rst_n   (request_eng_fab_rst_n),
    .rd_req_valid    (rd_req_valid),
    .rd_req_ready    (rd_req_ready),
    .rd_req_addr     (rd_req_addr),
    .mesh_clk        (mesh_clk_root),
    .mesh_rst_n      (mesh_rst_sync_n),
    .mesh_port_rst_n (mesh_port_rst_n),
    .mesh_fab_rst_n  (request_mesh_fab_rst_n),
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
    .mesh_fab_rst_n  (response_mesh_fab_rst_n),
    .fr_rsp_valid    (fr_rsp_valid),
    .fr_rsp_ready    (fr_rsp_ready),
    .fr_rsp_data     (fr_rsp_data),
    .fr_rsp_fault    (fr_rsp_fault),
    .draining        (draining),
    .rsp_taken       (rsp_taken),
    .eng_clk         (eng_clk_root),
    .eng_fab_rst_n   (response_eng_fab_rst_n),
    .rd_rsp_valid    (rd_rsp_valid),
    .rd_rsp_data     (rd_rsp_data),
    .rd_rsp_fault    (rd_rsp_fault),
    .rd_rsp_pop      (rd_rsp_pop)
  );

  // ------------------------------------------------------------------
  // Write paths
  // ------------------------------------------------------------------
  sge_write_path u_write_a (
    .test_mode       (test_mode),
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
    .test_mode       (test_mode),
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
  sge_engine u_engine_0 (
    .eng_clk         (eng_clk_root),
    .ring_clk        (ring_clk_root),
    .eng_rst_n       (eng_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (engine_scan_out[0]),
    .engine_id       (3'd0),
    .dsp_valid       (dsp_valid[0]),
    .dsp_data        (dsp_data),
    .dsp_flush       (dsp_flush),
    .dsp_credit      (dsp_credit[0]),
    .ctx_load_valid  (ctx_load_valid[0]),
    .ctx_load_data   (ctx_load_data),
    .rdb_valid       (rdb_valid[0]),
    .rdb_data        (rdb_data),
    .rdb_fault       (rdb_fault),
    .rdb_credit      (rdb_credit[0]),
    .wra_valid       (wra_valid[0]),
    .wra_addr        (wra_addr[0]),
    .wra_data        (wra_data[0]),
    .wra_first       (wra_first[0]),
    .wra_final       (wra_final[0]),
    .wra_empty       (wra_empty[0]),
    .wra_last        (wra_last[0]),
    .wra_ready       (wra_ready[0]),
    .wra_done        (wra_done[0]),
    .wrb_valid       (wrb_valid[0]),
    .wrb_addr        (wrb_addr[0]),
    .wrb_data        (wrb_data[0]),
    .wrb_first       (wrb_first[0]),
    .wrb_final       (wrb_final[0]),
    .wrb_empty       (wrb_empty[0]),
    .wrb_last        (wrb_last[0]),
    .wrb_ready       (wrb_ready[0]),
    .wrb_done        (wrb_done[0]),
    .ctx_save_valid  (ctx_save_valid[0]),
    .ctx_save_tag    (ctx_save_tag[0]),
    .ctx_save_data   (ctx_save_data[0]),
    .ctx_save_credit (ctx_save_credit[0]),
    .cpl_valid       (cpl_rec_valid[0]),
    .cpl_data        (cpl_rec_data[0]),
    .cpl_credit      (cpl_rec_credit[0]),
    .ring_in_valid   (ring_valid[0]),
    .ring_in_data    (ring_data[0]),
    .ring_out_valid  (ring_valid[1]),
    .ring_out_data   (ring_data[1])
  );

  sge_engine u_engine_1 (
    .eng_clk         (eng_clk_root),
    .ring_clk        (ring_clk_root),
    .eng_rst_n       (eng_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (engine_scan_out[1]),
    .engine_id       (3'd1),
    .dsp_valid       (dsp_valid[1]),
    .dsp_data        (dsp_data),
    .dsp_flush       (dsp_flush),
    .dsp_credit      (dsp_credit[1]),
    .ctx_load_valid  (ctx_load_valid[1]),
    .ctx_load_data   (ctx_load_data),
    .rdb_valid       (rdb_valid[1]),
    .rdb_data        (rdb_data),
    .rdb_fault       (rdb_fault),
    .rdb_credit      (rdb_credit[1]),
    .wra_valid       (wra_valid[1]),
    .wra_addr        (wra_addr[1]),
    .wra_data        (wra_data[1]),
    .wra_first       (wra_first[1]),
    .wra_final       (wra_final[1]),
    .wra_empty       (wra_empty[1]),
    .wra_last        (wra_last[1]),
    .wra_ready       (wra_ready[1]),
    .wra_done        (wra_done[1]),
    .wrb_valid       (wrb_valid[1]),
    .wrb_addr        (wrb_addr[1]),
    .wrb_data        (wrb_data[1]),
    .wrb_first       (wrb_first[1]),
    .wrb_final       (wrb_final[1]),
    .wrb_empty       (wrb_empty[1]),
    .wrb_last        (wrb_last[1]),
    .wrb_ready       (wrb_ready[1]),
    .wrb_done        (wrb_done[1]),
    .ctx_save_valid  (ctx_save_valid[1]),
    .ctx_save_tag    (ctx_save_tag[1]),
    .ctx_save_data   (ctx_save_data[1]),
    .ctx_save_credit (ctx_save_credit[1]),
    .cpl_valid       (cpl_rec_valid[1]),
    .cpl_data        (cpl_rec_data[1]),
    .cpl_credit      (cpl_rec_credit[1]),
    .ring_in_valid   (ring_valid[1]),
    .ring_in_data    (ring_data[1]),
    .ring_out_valid  (ring_valid[2]),
    .ring_out_data   (ring_data[2])
  );

  sge_engine u_engine_2 (
    .eng_clk         (eng_clk_root),
    .ring_clk        (ring_clk_root),
    .eng_rst_n       (eng_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (engine_scan_out[2]),
    .engine_id       (3'd2),
    .dsp_valid       (dsp_valid[2]),
    .dsp_data        (dsp_data),
    .dsp_flush       (dsp_flush),
    .dsp_credit      (dsp_credit[2]),
    .ctx_load_valid  (ctx_load_valid[2]),
    .ctx_load_data   (ctx_load_data),
    .rdb_valid       (rdb_valid[2]),
    .rdb_data        (rdb_data),
    .rdb_fault       (rdb_fault),
    .rdb_credit      (rdb_credit[2]),
    .wra_valid       (wra_valid[2]),
    .wra_addr        (wra_addr[2]),
    .wra_data        (wra_data[2]),
    .wra_first       (wra_first[2]),
    .wra_final       (wra_final[2]),
    .wra_empty       (wra_empty[2]),
    .wra_last        (wra_last[2]),
    .wra_ready       (wra_ready[2]),
    .wra_done        (wra_done[2]),
    .wrb_valid       (wrb_valid[2]),
    .wrb_addr        (wrb_addr[2]),
    .wrb_data        (wrb_data[2]),
    .wrb_first       (wrb_first[2]),
    .wrb_final       (wrb_final[2]),
    .wrb_empty       (wrb_empty[2]),
    .wrb_last        (wrb_last[2]),
    .wrb_ready       (wrb_ready[2]),
    .wrb_done        (wrb_done[2]),
    .ctx_save_valid  (ctx_save_valid[2]),
    .ctx_save_tag    (ctx_save_tag[2]),
    .ctx_save_data   (ctx_save_data[2]),
    .ctx_save_credit (ctx_save_credit[2]),
    .cpl_valid       (cpl_rec_valid[2]),
    .cpl_data        (cpl_rec_data[2]),
    .cpl_credit      (cpl_rec_credit[2]),
    .ring_in_valid   (ring_valid[2]),
    .ring_in_data    (ring_data[2]),
    .ring_out_valid  (ring_valid[3]),
    .ring_out_data   (ring_data[3])
  );

  sge_engine u_engine_3 (
    .eng_clk         (eng_clk_root),
    .ring_clk        (ring_clk_root),
    .eng_rst_n       (eng_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (engine_scan_out[3]),
    .engine_id       (3'd3),
    .dsp_valid       (dsp_valid[3]),
    .dsp_data        (dsp_data),
    .dsp_flush       (dsp_flush),
    .dsp_credit      (dsp_credit[3]),
    .ctx_load_valid  (ctx_load_valid[3]),
    .ctx_load_data   (ctx_load_data),
    .rdb_valid       (rdb_valid[3]),
    .rdb_data        (rdb_data),
    .rdb_fault       (rdb_fault),
    .rdb_credit      (rdb_credit[3]),
    .wra_valid       (wra_valid[3]),
    .wra_addr        (wra_addr[3]),
    .wra_data        (wra_data[3]),
    .wra_first       (wra_first[3]),
    .wra_final       (wra_final[3]),
    .wra_empty       (wra_empty[3]),
    .wra_last        (wra_last[3]),
    .wra_ready       (wra_ready[3]),
    .wra_done        (wra_done[3]),
    .wrb_valid       (wrb_valid[3]),
    .wrb_addr        (wrb_addr[3]),
    .wrb_data        (wrb_data[3]),
    .wrb_first       (wrb_first[3]),
    .wrb_final       (wrb_final[3]),
    .wrb_empty       (wrb_empty[3]),
    .wrb_last        (wrb_last[3]),
    .wrb_ready       (wrb_ready[3]),
    .wrb_done        (wrb_done[3]),
    .ctx_save_valid  (ctx_save_valid[3]),
    .ctx_save_tag    (ctx_save_tag[3]),
    .ctx_save_data   (ctx_save_data[3]),
    .ctx_save_credit (ctx_save_credit[3]),
    .cpl_valid       (cpl_rec_valid[3]),
    .cpl_data        (cpl_rec_data[3]),
    .cpl_credit      (cpl_rec_credit[3]),
    .ring_in_valid   (ring_valid[3]),
    .ring_in_data    (ring_data[3]),
    .ring_out_valid  (ring_valid[4]),
    .ring_out_data   (ring_data[4])
  );

  sge_engine u_engine_4 (
    .eng_clk         (eng_clk_root),
    .ring_clk        (ring_clk_root),
    .eng_rst_n       (eng_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[39:32]),
    .scan_out        (engine_scan_out[4]),
    .engine_id       (3'd4),
    .dsp_valid       (dsp_valid[4]),
    .dsp_data        (dsp_data),
    .dsp_flush       (dsp_flush),
    .dsp_credit      (dsp_credit[4]),
    .ctx_load_valid  (ctx_load_valid[4]),
    .ctx_load_data   (ctx_load_data),
    .rdb_valid       (rdb_valid[4]),
    .rdb_data        (rdb_data),
    .rdb_fault       (rdb_fault),
    .rdb_credit      (rdb_credit[4]),
    .wra_valid       (wra_valid[4]),
    .wra_addr        (wra_addr[4]),
    .wra_data        (wra_data[4]),
    .wra_first       (wra_first[4]),
    .wra_final       (wra_final[4]),
    .wra_empty       (wra_empty[4]),
    .wra_last        (wra_last[4]),
    .wra_ready       (wra_ready[4]),
    .wra_done        (wra_done[4]),
    .wrb_valid       (wrb_valid[4]),
    .wrb_addr        (wrb_addr[4]),
    .wrb_data        (wrb_data[4]),
    .wrb_first       (wrb_first[4]),
    .wrb_final       (wrb_final[4]),
    .wrb_empty       (wrb_empty[4]),
    .wrb_last        (wrb_last[4]),
    .wrb_ready       (wrb_ready[4]),
    .wrb_done        (wrb_done[4]),
    .ctx_save_valid  (ctx_save_valid[4]),
    .ctx_save_tag    (ctx_save_tag[4]),
    .ctx_save_data   (ctx_save_data[4]),
    .ctx_save_credit (ctx_save_credit[4]),
    .cpl_valid       (cpl_rec_valid[4]),
    .cpl_data        (cpl_rec_data[4]),
    .cpl_credit      (cpl_rec_credit[4]),
    .ring_in_valid   (ring_valid[4]),
    .ring_in_data    (ring_data[4]),
    .ring_out_valid  (ring_valid[5]),
    .ring_out_data   (ring_data[5])
  );

  sge_engine u_engine_5 (
    .eng_clk         (eng_clk_root),
    .ring_clk        (ring_clk_root),
    .eng_rst_n       (eng_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:40]),
    .scan_out        (engine_scan_out[5]),
    .engine_id       (3'd5),
    .dsp_valid       (dsp_valid[5]),
    .dsp_data        (dsp_data),
    .dsp_flush       (dsp_flush),
    .dsp_credit      (dsp_credit[5]),
    .ctx_load_valid  (ctx_load_valid[5]),
    .ctx_load_data   (ctx_load_data),
    .rdb_valid       (rdb_valid[5]),
    .rdb_data        (rdb_data),
    .rdb_fault       (rdb_fault),
    .rdb_credit      (rdb_credit[5]),
    .wra_valid       (wra_valid[5]),
    .wra_addr        (wra_addr[5]),
    .wra_data        (wra_data[5]),
    .wra_first       (wra_first[5]),
    .wra_final       (wra_final[5]),
    .wra_empty       (wra_empty[5]),
    .wra_last        (wra_last[5]),
    .wra_ready       (wra_ready[5]),
    .wra_done        (wra_done[5]),
    .wrb_valid       (wrb_valid[5]),
    .wrb_addr        (wrb_addr[5]),
    .wrb_data        (wrb_data[5]),
    .wrb_first       (wrb_first[5]),
    .wrb_final       (wrb_final[5]),
    .wrb_empty       (wrb_empty[5]),
    .wrb_last        (wrb_last[5]),
    .wrb_ready       (wrb_ready[5]),
    .wrb_done        (wrb_done[5]),
    .ctx_save_valid  (ctx_save_valid[5]),
    .ctx_save_tag    (ctx_save_tag[5]),
    .ctx_save_data   (ctx_save_data[5]),
    .ctx_save_credit (ctx_save_credit[5]),
    .cpl_valid       (cpl_rec_valid[5]),
    .cpl_data        (cpl_rec_data[5]),
    .cpl_credit      (cpl_rec_credit[5]),
    .ring_in_valid   (ring_valid[5]),
    .ring_in_data    (ring_data[5]),
    .ring_out_valid  (ring_valid[6]),
    .ring_out_data   (ring_data[6])
  );

  sge_engine u_engine_6 (
    .eng_clk         (eng_clk_root),
    .ring_clk        (ring_clk_root),
    .eng_rst_n       (eng_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[55:48]),
    .scan_out        (engine_scan_out[6]),
    .engine_id       (3'd6),
    .dsp_valid       (dsp_valid[6]),
    .dsp_data        (dsp_data),
    .dsp_flush       (dsp_flush),
    .dsp_credit      (dsp_credit[6]),
    .ctx_load_valid  (ctx_load_valid[6]),
    .ctx_load_data   (ctx_load_data),
    .rdb_valid       (rdb_valid[6]),
    .rdb_data        (rdb_data),
    .rdb_fault       (rdb_fault),
    .rdb_credit      (rdb_credit[6]),
    .wra_valid       (wra_valid[6]),
    .wra_addr        (wra_addr[6]),
    .wra_data        (wra_data[6]),
    .wra_first       (wra_first[6]),
    .wra_final       (wra_final[6]),
    .wra_empty       (wra_empty[6]),
    .wra_last        (wra_last[6]),
    .wra_ready       (wra_ready[6]),
    .wra_done        (wra_done[6]),
    .wrb_valid       (wrb_valid[6]),
    .wrb_addr        (wrb_addr[6]),
    .wrb_data        (wrb_data[6]),
    .wrb_first       (wrb_first[6]),
    .wrb_final       (wrb_final[6]),
    .wrb_empty       (wrb_empty[6]),
    .wrb_last        (wrb_last[6]),
    .wrb_ready       (wrb_ready[6]),
    .wrb_done        (wrb_done[6]),
    .ctx_save_valid  (ctx_save_valid[6]),
    .ctx_save_tag    (ctx_save_tag[6]),
    .ctx_save_data   (ctx_save_data[6]),
    .ctx_save_credit (ctx_save_credit[6]),
    .cpl_valid       (cpl_rec_valid[6]),
    .cpl_data        (cpl_rec_data[6]),
    .cpl_credit      (cpl_rec_credit[6]),
    .ring_in_valid   (ring_valid[6]),
    .ring_in_data    (ring_data[6]),
    .ring_out_valid  (ring_valid[7]),
    .ring_out_data   (ring_data[7])
  );

  sge_engine u_engine_7 (
    .eng_clk         (eng_clk_root),
    .ring_clk        (ring_clk_root),
    .eng_rst_n       (eng_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[63:56]),
    .scan_out        (engine_scan_out[7]),
    .engine_id       (3'd7),
    .dsp_valid       (dsp_valid[7]),
    .dsp_data        (dsp_data),
    .dsp_flush       (dsp_flush),
    .dsp_credit      (dsp_credit[7]),
    .ctx_load_valid  (ctx_load_valid[7]),
    .ctx_load_data   (ctx_load_data),
    .rdb_valid       (rdb_valid[7]),
    .rdb_data        (rdb_data),
    .rdb_fault       (rdb_fault),
    .rdb_credit      (rdb_credit[7]),
    .wra_valid       (wra_valid[7]),
    .wra_addr        (wra_addr[7]),
    .wra_data        (wra_data[7]),
    .wra_first       (wra_first[7]),
    .wra_final       (wra_final[7]),
    .wra_empty       (wra_empty[7]),
    .wra_last        (wra_last[7]),
    .wra_ready       (wra_ready[7]),
    .wra_done        (wra_done[7]),
    .wrb_valid       (wrb_valid[7]),
    .wrb_addr        (wrb_addr[7]),
    .wrb_data        (wrb_data[7]),
    .wrb_first       (wrb_first[7]),
    .wrb_final       (wrb_final[7]),
    .wrb_empty       (wrb_empty[7]),
    .wrb_last        (wrb_last[7]),
    .wrb_ready       (wrb_ready[7]),
    .wrb_done        (wrb_done[7]),
    .ctx_save_valid  (ctx_save_valid[7]),
    .ctx_save_tag    (ctx_save_tag[7]),
    .ctx_save_data   (ctx_save_data[7]),
    .ctx_save_credit (ctx_save_credit[7]),
    .cpl_valid       (cpl_rec_valid[7]),
    .cpl_data        (cpl_rec_data[7]),
    .cpl_credit      (cpl_rec_credit[7]),
    .ring_in_valid   (ring_valid[7]),
    .ring_in_data    (ring_data[7]),
    .ring_out_valid  (ring_valid[8]),
    .ring_out_data   (ring_data[8])
  );

  assign ring_out_valid = ring_valid[ENGINES];
  assign ring_out_data  = ring_data[ENGINES];

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
