// =====================================================================
// alee_sge.v
// Top netlist with a partition instance missing
// =====================================================================

// Seven of the eight partitions, and no parasitics beside it: the flat
// timing check must stop on both.

module alee_sge (eng_clk, scan_en, scan_in, scan_out);
  input eng_clk;
  input scan_en;
  input [55:0] scan_in;
  output [55:0] scan_out;

  sge_engine u_engine_0 (.eng_clk(eng_clk), .ring_clk(eng_clk), .eng_rst_n(1'b1), .ring_rst_n(1'b1), .test_mode(1'b1), .scan_en(scan_en), .scan_in(scan_in[7:0]), .scan_out(scan_out[7:0]));
  sge_engine u_engine_1 (.eng_clk(eng_clk), .ring_clk(eng_clk), .eng_rst_n(1'b1), .ring_rst_n(1'b1), .test_mode(1'b1), .scan_en(scan_en), .scan_in(scan_in[15:8]), .scan_out(scan_out[15:8]));
  sge_engine u_engine_2 (.eng_clk(eng_clk), .ring_clk(eng_clk), .eng_rst_n(1'b1), .ring_rst_n(1'b1), .test_mode(1'b1), .scan_en(scan_en), .scan_in(scan_in[23:16]), .scan_out(scan_out[23:16]));
  sge_engine u_engine_3 (.eng_clk(eng_clk), .ring_clk(eng_clk), .eng_rst_n(1'b1), .ring_rst_n(1'b1), .test_mode(1'b1), .scan_en(scan_en), .scan_in(scan_in[31:24]), .scan_out(scan_out[31:24]));
  sge_engine u_engine_4 (.eng_clk(eng_clk), .ring_clk(eng_clk), .eng_rst_n(1'b1), .ring_rst_n(1'b1), .test_mode(1'b1), .scan_en(scan_en), .scan_in(scan_in[39:32]), .scan_out(scan_out[39:32]));
  sge_engine u_engine_5 (.eng_clk(eng_clk), .ring_clk(eng_clk), .eng_rst_n(1'b1), .ring_rst_n(1'b1), .test_mode(1'b1), .scan_en(scan_en), .scan_in(scan_in[47:40]), .scan_out(scan_out[47:40]));
  sge_engine u_engine_6 (.eng_clk(eng_clk), .ring_clk(eng_clk), .eng_rst_n(1'b1), .ring_rst_n(1'b1), .test_mode(1'b1), .scan_en(scan_en), .scan_in(scan_in[55:48]), .scan_out(scan_out[55:48]));

endmodule
