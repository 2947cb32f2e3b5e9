// =====================================================================
// reset_state_tb.sv
// Control outputs known after every reset is released
// =====================================================================

// Four-state run: all resets asserted together, then released, with
// every input held at a known value and every clock running. Each
// control output is then sampled on every eng_clk edge for a while. The
// data that goes with a valid is not reset, so it is only reported.

`timescale 1ns/1ps

module reset_state_tb;

  localparam int RESET_CYCLES  = 8;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES  = 200;

  logic eng_clk  = 1'b0;
  logic mesh_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic reset_n  = 1'b0;

  always #0.4717 eng_clk  = ~eng_clk;
  always #0.5    mesh_clk = ~mesh_clk;
  always #2.0    ring_clk = ~ring_clk;

`ifdef BLOCK_TOP
`define LEVEL_NAME "alee_sge"
  wire        desc_ready;
  wire        cpl_valid;
  wire [79:0] cpl_data;
  wire        fr_req_valid;
  wire [42:0] fr_req_addr;
  wire        fr_rsp_ready;
  wire        wa_valid;
  wire        wb_valid;
  wire [31:0] pt_out_ctrl;
  wire        ring_out_valid;
  wire [31:0] ring_out_data;

  alee_sge dut (
    .eng_clk        (eng_clk),
    .mesh_clk       (mesh_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (1'b0),
    .eng_rst_n      (reset_n),
    .mesh_rst_n     (reset_n),
    .ring_rst_n     (reset_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (),
    .desc_valid     (1'b0),
    .desc_ready     (desc_ready),
    .desc_data      ('0),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (1'b1),
    .cpl_data       (cpl_data),
    .fr_req_valid   (fr_req_valid),
    .fr_req_ready   (1'b1),
    .fr_req_addr    (fr_req_addr),
    .fr_rsp_valid   (1'b0),
    .fr_rsp_ready   (fr_rsp_ready),
    .fr_rsp_data    ('0),
    .fr_rsp_fault   (1'b0),
    .wa_valid       (wa_valid),
    .wa_ready       (1'b1),
    .wa_addr        (),
    .wa_data        (),
    .wa_strb        (),
    .wb_valid       (wb_valid),
    .wb_ready       (1'b1),
    .wb_addr        (),
    .wb_data        (),
    .wb_strb        (),
    .pt_in_data     ('0),
    .pt_in_ctrl     ('0),
    .pt_out_data    (),
    .pt_out_ctrl    (pt_out_ctrl),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

`else
`define LEVEL_NAME "sge_engine"
  wire        dsp_credit;
  wire        rdb_credit;
  wire        wra_valid;
  wire        wrb_valid;
  wire        ctx_save_valid;
  wire        cpl_valid;
  wire [87:0] cpl_data;
  wire        ring_out_valid;
  wire [31:0] ring_out_data;

  sge_engine dut (
    .eng_clk         (eng_clk),
    .ring_clk        (ring_clk),
    .eng_rst_n       (reset_n),
    .ring_rst_n      (reset_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (),
    .engine_id       (3'd5),
    .dsp_valid       (1'b0),
    .dsp_data        ('0),
    .dsp_flush       (1'b0),
    .dsp_credit      (dsp_credit),
    .ctx_load_valid  (1'b0),
    .ctx_load_data   ('0),
    .rdb_valid       (1'b0),
    .rdb_data        ('0),
    .rdb_fault       (1'b0),
    .rdb_credit      (rdb_credit),
    .wra_valid       (wra_valid),
    .wra_addr        (),
    .wra_data        (),
    .wra_first       (),
    .wra_final       (),
    .wra_empty       (),
    .wra_last        (),
    .wra_ready       (1'b1),
    .wra_done        (1'b0),
    .wrb_valid       (wrb_valid),
    .wrb_addr        (),
    .wrb_data        (),
    .wrb_first       (),
    .wrb_final       (),
    .wrb_empty       (),
    .wrb_last        (),
    .wrb_ready       (1'b1),
    .wrb_done        (1'b0),
    .ctx_save_valid  (ctx_save_valid),
    .ctx_save_tag    (),
    .ctx_save_data   (),
    .ctx_save_credit (1'b0),
    .cpl_valid       (cpl_valid),
    .cpl_data        (cpl_data),
    .cpl_credit      (1'b0),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

`endif

  // ------------------------------------------------------------------
  // Reset, release and check
  // ------------------------------------------------------------------
  int unknown_cycles[string];
  int unknown_data[string];

`define WATCH(port) \
  unknown_cycles[`"port`"] += $isunknown(port);

`define NOTE(port) \
  unknown_data[`"port`"] += $isunknown(port);

  task automatic sample();
`ifdef BLOCK_TOP
    `WATCH(desc_ready)
    `WATCH(cpl_valid)
    `WATCH(fr_req_valid)
    `WATCH(fr_rsp_ready)
    `WATCH(wa_valid)
    `WATCH(wb_valid)
    `WATCH(pt_out_ctrl)
    `WATCH(ring_out_valid)
    `NOTE(cpl_data)
    `NOTE(fr_req_addr)
    `NOTE(ring_out_data)
`else
    `WATCH(dsp_credit)
    `WATCH(rdb_credit)
    `WATCH(wra_valid)
    `WATCH(wrb_valid)
    `WATCH(ctx_save_valid)
    `WATCH(cpl_valid)
    `WATCH(ring_out_valid)
    `NOTE(cpl_data)
    `NOTE(ring_out_data)
`endif
  endtask

  initial begin
    int failures;
    string view;

    repeat (RESET_CYCLES) @(posedge ring_clk);
    reset_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge ring_clk);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge eng_clk);
      sample();
    end

    failures = 0;
    foreach (unknown_cycles[port]) begin
      if (unknown_cycles[port] != 0) begin
        $display("reset_state: %s unknown in %0d of %0d cycles", port, unknown_cycles[port], CHECK_CYCLES);
        failures++;
      end
    end
    foreach (unknown_data[port]) begin
      if (unknown_data[port] != 0) begin
        $display("reset_state: data %s unknown in %0d of %0d cycles, not reset by design", port, unknown_data[port], CHECK_CYCLES);
      end
    end
    if (!$value$plusargs("view=%s", view)) view = "rtl";
    $display("%s reset_state %s %s: %0d of %0d control outputs unknown after reset (limit 0), over %0d eng_clk cycles from %0d ring_clk cycles after release",
             failures ? "FAIL" : "PASS", `LEVEL_NAME, view, failures, unknown_cycles.size(), CHECK_CYCLES, SETTLE_CYCLES);
    if (failures) $error("control outputs unknown after reset");
    $finish;
  end

endmodule
