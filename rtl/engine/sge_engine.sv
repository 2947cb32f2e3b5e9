// =====================================================================
// sge_engine.sv
// Engine partition of Alee-SGE
// =====================================================================

module sge_engine #(
  parameter int STAGE_DEPTH = sge_pkg::STAGE_DEPTH
) (
  input  logic         eng_clk,
  input  logic         ring_clk,
  input  logic         eng_rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [2:0]   engine_id,

  // Descriptor records and context loads
  input  logic         dsp_valid,
  input  logic [143:0] dsp_data,
  input  logic         dsp_flush,
  output logic         dsp_credit,
  input  logic         ctx_load_valid,
  input  logic [127:0] ctx_load_data,

  // Read beats
  input  logic         rdb_valid,
  input  logic [255:0] rdb_data,
  input  logic         rdb_fault,
  output logic         rdb_credit,

  // Destination A writes
  output logic         wra_valid,
  output logic [42:0]  wra_addr,
  output logic [255:0] wra_data,
  output logic [4:0]   wra_first,
  output logic [4:0]   wra_final,
  output logic         wra_empty,
  output logic         wra_last,
  input  logic         wra_ready,
  input  logic         wra_done,

  // Destination B writes
  output logic         wrb_valid,
  output logic [42:0]  wrb_addr,
  output logic [255:0] wrb_data,
  output logic [4:0]   wrb_first,
  output logic [4:0]   wrb_final,
  output logic         wrb_empty,
  output logic         wrb_last,
  input  logic         wrb_ready,
  input  logic         wrb_done,

  // Context save
  output logic         ctx_save_valid,
  output logic [7:0]   ctx_save_tag,
  output logic [127:0] ctx_save_data,
  input  logic         ctx_save_credit,

  // Completion
  output logic         cpl_valid,
  output logic [87:0]  cpl_data,
  input  logic         cpl_credit,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data
);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  logic rst_n;
  logic ring_rst_sync_n;
  logic ring_rst_eng_n;
  logic eng_rst_ring_n;

  sge_reset_sync u_eng_reset (
    .clk       (eng_clk),
    .rst_n_in  (eng_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  sge_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  sge_reset_sync u_ring_reset_eng (
    .clk       (eng_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_eng_n)
  );

  sge_reset_sync u_eng_reset_ring (
    .clk       (ring_clk),
    .rst_n_in  (eng_rst_n),
    .test_mode (test_mode),
    .rst_n_out (eng_rst_ring_n)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // ------------------------------------------------------------------
  // Job control
  // ------------------------------------------------------------------
  logic         flush;
  logic         head_valid;
  logic         head_fault;
  logic         cmd_ready;
  logic         cmd_valid;
  logic         cmd_pop;
  logic         cmd_keep;
  logic [4:0]   cmd_first_lane;
  logic [4:0]   cmd_last_lane;
  logic         cmd_end;
  logic [1:0]   cmd_kind;
  logic         win_valid;
  logic [127:0] win_data;
  logic [4:0]   win_count;
  logic         win_first;
  logic         win_last;
  logic [1:0]   win_kind;
  logic [47:0]  job_base_a;
  logic [47:0]  job_base_b;
  logic [31:0]  fin_residue;
  logic         fin_valid;
  logic [31:0]  fin_register;
  logic [31:0]  fin_bytes;
  logic [1:0]   fin_kind;
  logic         last_ok;
  logic [15:0]  jobs_done;
  logic [15:0]  faults;

  sge_engine_job u_job (
    .clk             (eng_clk),
    .rst_n           (rst_n),
    .dsp_valid       (dsp_valid),
    .dsp_data        (dsp_data),
    .dsp_flush       (dsp_flush),
    .dsp_credit      (dsp_credit),
    .ctx_load_valid  (ctx_load_valid),
    .ctx_load_data   (ctx_load_data),
    .flush           (flush),
    .head_valid      (head_valid),
    .head_fault      (head_fault),
    .cmd_ready       (cmd_ready),
    .cmd_valid       (cmd_valid),
    .cmd_pop         (cmd_pop),
    .cmd_keep        (cmd_keep),
    .cmd_first_lane  (cmd_first_lane),
    .cmd_last_lane   (cmd_last_lane),
    .cmd_end         (cmd_end),
    .cmd_kind        (cmd_kind),
    .win_valid       (win_valid),
    .win_last        (win_last),
    .job_base_a      (job_base_a),
    .job_base_b      (job_base_b),
    .fin_residue     (fin_residue),
    .fin_valid       (fin_valid),
    .fin_register    (fin_register),
    .fin_bytes       (fin_bytes),
    .fin_kind        (fin_kind),
    .wra_done        (wra_done),
    .wrb_done        (wrb_done),
    .ctx_save_valid  (ctx_save_valid),
    .ctx_save_tag    (ctx_save_tag),
    .ctx_save_data   (ctx_save_data),
    .ctx_save_credit (ctx_save_credit),
    .cpl_valid       (cpl_valid),
    .cpl_data        (cpl_data),
    .cpl_credit      (cpl_credit),
    .jobs_done       (jobs_done),
    .faults          (faults)
  );

  // ------------------------------------------------------------------
  // Source packer
  // ------------------------------------------------------------------
  logic space_one_a;
  logic space_two_a;
  logic space_one_b;
  logic space_two_b;
  logic win_ok;
  logic win_last_ok;

  assign win_ok      = space_one_a & space_one_b;
  assign win_last_ok = space_two_a & space_two_b & last_ok;

  sge_engine_packer #(
    .DEPTH (STAGE_DEPTH)
  ) u_packer (
    .clk            (eng_clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .rdb_valid      (rdb_valid),
    .rdb_data       (rdb_data),
    .rdb_fault      (rdb_fault),
    .rdb_credit     (rdb_credit),
    .head_valid     (head_valid),
    .head_fault     (head_fault),
    .cmd_ready      (cmd_ready),
    .cmd_valid      (cmd_valid),
    .cmd_pop        (cmd_pop),
    .cmd_keep       (cmd_keep),
    .cmd_first_lane (cmd_first_lane),
    .cmd_last_lane  (cmd_last_lane),
    .cmd_end        (cmd_end),
    .cmd_kind       (cmd_kind),
    .win_ok         (win_ok),
    .win_last_ok    (win_last_ok),
    .win_valid      (win_valid),
    .win_data       (win_data),
    .win_count      (win_count),
    .win_first      (win_first),
    .win_last       (win_last),
    .win_kind       (win_kind)
  );

  // ------------------------------------------------------------------
  // CRC fold and combine
  // ------------------------------------------------------------------
  sge_engine_crc u_crc (
    .clk          (eng_clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .win_valid    (win_valid),
    .win_data     (win_data),
    .win_count    (win_count),
    .win_first    (win_first),
    .win_last     (win_last),
    .win_kind     (win_kind),
    .fin_residue  (fin_residue),
    .fin_valid    (fin_valid),
    .fin_register (fin_register),
    .fin_bytes    (fin_bytes),
    .fin_kind     (fin_kind),
    .last_ok      (last_ok)
  );

  // ------------------------------------------------------------------
  // Destination realigners
  // ------------------------------------------------------------------
  sge_engine_realign #(
    .DEPTH (STAGE_DEPTH)
  ) u_realign_a (
    .clk        (eng_clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .win_valid  (win_valid),
    .win_data   (win_data),
    .win_count  (win_count),
    .win_first  (win_first),
    .win_last   (win_last),
    .job_base   (job_base_a),
    .space_one  (space_one_a),
    .space_two  (space_two_a),
    .wr_valid   (wra_valid),
    .wr_addr    (wra_addr),
    .wr_data    (wra_data),
    .wr_first   (wra_first),
    .wr_final   (wra_final),
    .wr_empty   (wra_empty),
    .wr_last    (wra_last),
    .wr_ready   (wra_ready)
  );

  sge_engine_realign #(
    .DEPTH (STAGE_DEPTH)
  ) u_realign_b (
    .clk        (eng_clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .win_valid  (win_valid),
    .win_data   (win_data),
    .win_count  (win_count),
    .win_first  (win_first),
    .win_last   (win_last),
    .job_base   (job_base_b),
    .space_one  (space_one_b),
    .space_two  (space_two_b),
    .wr_valid   (wrb_valid),
    .wr_addr    (wrb_addr),
    .wr_data    (wrb_data),
    .wr_first   (wrb_first),
    .wr_final   (wrb_final),
    .wr_empty   (wrb_empty),
    .wr_last    (wrb_last),
    .wr_ready   (wrb_ready)
  );

  // ------------------------------------------------------------------
  // Ring node
  // ------------------------------------------------------------------
  sge_engine_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .eng_rst_ring_n (eng_rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (eng_clk),
    .rst_n          (rst_n),
    .ring_rst_eng_n (ring_rst_eng_n),
    .engine_id      (engine_id),
    .jobs_done      (jobs_done),
    .faults         (faults)
  );

endmodule
