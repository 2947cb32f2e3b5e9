// =====================================================================
// sge_clocks_resets.sv
// Clock roots and reset synchronizers of the top
// =====================================================================

module sge_clocks_resets (
  input  logic eng_clk_in,
  input  logic mesh_clk_in,
  input  logic ring_clk_in,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic eng_rst_in_n,
  input  logic mesh_rst_in_n,
  input  logic ring_rst_in_n,
  output logic eng_clk,
  output logic mesh_clk,
  output logic ring_clk,
  output logic eng_rst_n,
  output logic mesh_rst_n,
  output logic mesh_port_rst_n,
  output logic ring_rst_n,
  output logic eng_fab_rst_n,
  output logic mesh_fab_rst_n,
  output logic ring_rst_eng_n
);

  logic fab_rst_in_n;

  // ------------------------------------------------------------------
  // Clock roots
  // ------------------------------------------------------------------
  sge_clock_mux u_eng_clk_mux (
    .clk_func  (eng_clk_in),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (eng_clk)
  );

  sge_clock_mux u_mesh_clk_mux (
    .clk_func  (mesh_clk_in),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (mesh_clk)
  );

  sge_clock_mux u_ring_clk_mux (
    .clk_func  (ring_clk_in),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ring_clk)
  );

  // ------------------------------------------------------------------
  // Domain resets
  // ------------------------------------------------------------------
  sge_reset_sync u_eng_rst_sync (
    .clk       (eng_clk),
    .rst_n_in  (eng_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (eng_rst_n)
  );

  sge_reset_sync u_mesh_rst_sync (
    .clk       (mesh_clk),
    .rst_n_in  (mesh_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (mesh_rst_n)
  );

  // A copy with few loads serves the fabric ports. It clears the valid
  // registers of the request and write ports, and gates fr_rsp_ready so
  // that no response is taken from the assertion of mesh_rst_n on.
  sge_reset_sync u_mesh_port_rst_sync (
    .clk       (mesh_clk),
    .rst_n_in  (mesh_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (mesh_port_rst_n)
  );

  sge_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  sge_reset_sync u_ring_rst_eng_sync (
    .clk       (eng_clk),
    .rst_n_in  (ring_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_eng_n)
  );

  // ------------------------------------------------------------------
  // Fabric reset
  // ------------------------------------------------------------------
  // Either domain reset flushes both sides of every crossing FIFO, so
  // the two pins are joined before one synchronizer in each domain.
  assign fab_rst_in_n = eng_rst_in_n & mesh_rst_in_n;

  sge_reset_sync u_eng_fab_rst_sync (
    .clk       (eng_clk),
    .rst_n_in  (fab_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (eng_fab_rst_n)
  );

  sge_reset_sync u_mesh_fab_rst_sync (
    .clk       (mesh_clk),
    .rst_n_in  (fab_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (mesh_fab_rst_n)
  );

endmodule
