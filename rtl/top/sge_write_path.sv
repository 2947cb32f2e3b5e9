// =====================================================================
// sge_write_path.sv
// Merge chain, write FIFO and port of one destination
// =====================================================================

module sge_write_path
  import sge_pkg::*;
(
  input  logic                      test_mode,

  // eng_clk side
  input  logic                      eng_clk,
  input  logic                      eng_fab_rst_n,
  input  logic [ENGINES-1:0]        wr_valid,
  input  logic [ENGINES-1:0][42:0]  wr_addr,
  input  logic [ENGINES-1:0][255:0] wr_data,
  input  logic [ENGINES-1:0][4:0]   wr_first,
  input  logic [ENGINES-1:0][4:0]   wr_final,
  input  logic [ENGINES-1:0]        wr_empty,
  input  logic [ENGINES-1:0]        wr_last,
  output logic [ENGINES-1:0]        wr_ready,
  output logic [ENGINES-1:0]        wr_done,

  // mesh_clk side
  input  logic                      mesh_clk,
  input  logic                      mesh_rst_n,
  input  logic                      mesh_port_rst_n,
  input  logic                      mesh_fab_rst_n,
  output logic                      port_valid,
  input  logic                      port_ready,
  output logic [42:0]               port_addr,
  output logic [255:0]              port_data,
  output logic [31:0]               port_strb
);

  localparam int COLUMNS = ENGINES / 2;

  // Engine beats without their engine number
  logic [ENGINES-1:0][310:0]   engine_beat;

  // Stream leaving each column westward, and one idle stream east of the last
  logic [COLUMNS:0]            column_valid;
  logic [COLUMNS:0][313:0]     column_beat;
  logic [COLUMNS:0]            column_ready;
  logic [COLUMNS:0][3:0]       column_engines;

  logic                        input_open;
  logic                        mark_sent;
  logic [2:0]                  mark_engine;

  logic [COLUMNS-1:0]          column_rst_n;
  logic                        fifo_eng_rst_n;
  logic                        fifo_mesh_rst_n;
  logic                        marks_mesh_rst_n;

  // ------------------------------------------------------------------
  // Fabric reset copies
  // ------------------------------------------------------------------
  // One registered copy per merge column and per unit, each placed by
  // its loads. The copies of a domain all lag by the same cycle.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column_rst
    sge_reset_copy u_copy (
      .clk       (eng_clk),
      .rst_n_in  (eng_fab_rst_n),
      .test_mode (test_mode),
      .rst_n_out (column_rst_n[column])
    );
  end

  sge_reset_copy u_fifo_eng_rst_copy (
    .clk       (eng_clk),
    .rst_n_in  (eng_fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fifo_eng_rst_n)
  );

  sge_reset_copy u_fifo_mesh_rst_copy (
    .clk       (mesh_clk),
    .rst_n_in  (mesh_fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fifo_mesh_rst_n)
  );

  sge_reset_copy u_marks_mesh_rst_copy (
    .clk       (mesh_clk),
    .rst_n_in  (mesh_fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (marks_mesh_rst_n)
  );

  // ------------------------------------------------------------------
  // Engine inputs
  // ------------------------------------------------------------------
  // An engine drops a beat from before the flush 7 cycles after the job
  // control's reset copy asserts. After a pulse too short for any edge
  // the copies release 2 cycles after they assert, so 4 closed cycles
  // would do. The fifth covers an assertion so close to an edge that the
  // control's copy only catches it at the next one.
  sge_gray_settle #(.CYCLES(5)) u_input_settle (
    .clk   (eng_clk),
    .rst_n (fifo_eng_rst_n),
    .open  (input_open)
  );

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_beat
    assign engine_beat[engine] = {wr_last[engine], wr_empty[engine], wr_final[engine], wr_first[engine],
                                  wr_addr[engine], wr_data[engine]};
  end

  // ------------------------------------------------------------------
  // Merge chain
  // ------------------------------------------------------------------
  // Column 0 is the westmost. Column c joins engine 2c (north), engine
  // 2c+1 (south) and the stream of the columns east of it.
  assign column_valid[COLUMNS]   = 1'b0;
  assign column_beat[COLUMNS]    = '0;
  assign column_engines[COLUMNS] = '0;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    sge_merge_stage #(
      .COLUMN   (column),
      .HAS_EAST (column < COLUMNS - 1)
    ) u_stage (
      .clk          (eng_clk),
      .rst_n        (column_rst_n[column]),
      .open         (input_open),
      .north_valid  (wr_valid[2*column]),
      .north_beat   (engine_beat[2*column]),
      .north_ready  (wr_ready[2*column]),
      .south_valid  (wr_valid[2*column+1]),
      .south_beat   (engine_beat[2*column+1]),
      .south_ready  (wr_ready[2*column+1]),
      .east_valid   (column_valid[column+1]),
      .east_beat    (column_beat[column+1]),
      .east_ready   (column_ready[column+1]),
      .east_engines (column_engines[column+1]),
      .out_valid    (column_valid[column]),
      .out_beat     (column_beat[column]),
      .out_ready    (column_ready[column]),
      .out_engines  (column_engines[column])
    );
  end

  // ------------------------------------------------------------------
  // Write FIFO and port
  // ------------------------------------------------------------------
  sge_write_fifo u_fifo (
    .eng_clk         (eng_clk),
    .eng_fab_rst_n   (fifo_eng_rst_n),
    .in_valid        (column_valid[0]),
    .in_beat         (column_beat[0]),
    .in_ready        (column_ready[0]),
    .mesh_clk        (mesh_clk),
    .mesh_rst_n      (mesh_rst_n),
    .mesh_port_rst_n (mesh_port_rst_n),
    .mesh_fab_rst_n  (fifo_mesh_rst_n),
    .port_valid      (port_valid),
    .port_ready      (port_ready),
    .port_addr       (port_addr),
    .port_data       (port_data),
    .port_strb       (port_strb),
    .mark_sent       (mark_sent),
    .mark_engine     (mark_engine)
  );

  // The last column has no east input and never grants it. The check
  // starts after the first reset, because the chain's state is
  // arbitrary before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge eng_clk) begin
    if (!fifo_eng_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge eng_clk) begin
    if (fifo_eng_rst_n && reset_seen) begin
      assert (!column_ready[COLUMNS])
        else $error("merge chain granted the stream east of its last column");
    end
  end

  sge_write_marks #(.ENGINES(ENGINES)) u_marks (
    .mesh_clk       (mesh_clk),
    .mesh_fab_rst_n (marks_mesh_rst_n),
    .mark_sent      (mark_sent),
    .mark_engine    (mark_engine),
    .eng_clk        (eng_clk),
    .eng_fab_rst_n  (fifo_eng_rst_n),
    .done           (wr_done)
  );

endmodule
