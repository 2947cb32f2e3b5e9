// =====================================================================
// sge_write_marks.sv
// Marks sent per engine, returned as done pulses
// =====================================================================

module sge_write_marks #(
  parameter int ENGINES = 8
) (
  input  logic               mesh_clk,
  input  logic               mesh_fab_rst_n,
  input  logic               mark_sent,
  input  logic [2:0]         mark_engine,

  input  logic               eng_clk,
  input  logic               eng_fab_rst_n,
  output logic [ENGINES-1:0] done
);

  localparam int COUNT_W = 4;

  logic [ENGINES-1:0][COUNT_W-1:0] sent_gray;
  logic [ENGINES-1:0][COUNT_W-1:0] sent_gray_eng;
  logic [ENGINES-1:0][COUNT_W-1:0] sent_binary_eng;
  logic [ENGINES-1:0][COUNT_W-1:0] reported;
  logic                            eng_open;

  // ------------------------------------------------------------------
  // mesh_clk counters
  // ------------------------------------------------------------------
  // Each count moves by one at most per cycle, so its gray copy crosses
  // with one bit changing at a time.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_sent
    logic [COUNT_W-1:0] sent_binary;
    logic [COUNT_W-1:0] sent_next;

    assign sent_next = sent_binary + COUNT_W'(mark_sent && mark_engine == 3'(engine));

    always_ff @(posedge mesh_clk) begin
      if (!mesh_fab_rst_n) begin
        sent_binary       <= '0;
        sent_gray[engine] <= '0;
      end else begin
        sent_binary       <= sent_next;
        sent_gray[engine] <= sent_next ^ (sent_next >> 1);
      end
    end
  end

  // ------------------------------------------------------------------
  // eng_clk pulses
  // ------------------------------------------------------------------
  sge_sync_bit #(.WIDTH(ENGINES * COUNT_W)) u_sent_sync (
    .clk (eng_clk),
    .d   (sent_gray),
    .q   (sent_gray_eng)
  );

  sge_gray_settle u_eng_settle (
    .clk   (eng_clk),
    .rst_n (eng_fab_rst_n),
    .open  (eng_open)
  );

  // Until the far counters show their reset value the reported count
  // follows them, so that a flush gives no stray pulse.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_done
    sge_gray_decode #(.WIDTH(COUNT_W)) u_decode (
      .gray   (sent_gray_eng[engine]),
      .binary (sent_binary_eng[engine])
    );

    always_ff @(posedge eng_clk) begin
      if (!eng_fab_rst_n) begin
        reported[engine] <= '0;
        done[engine]     <= 1'b0;
      end else if (!eng_open) begin
        reported[engine] <= sent_binary_eng[engine];
        done[engine]     <= 1'b0;
      end else if (reported[engine] != sent_binary_eng[engine]) begin
        reported[engine] <= reported[engine] + 1'b1;
        done[engine]     <= 1'b1;
      end else begin
        done[engine]     <= 1'b0;
      end
    end
  end

endmodule
