// =====================================================================
// sge_engine.v
// Small netlist with a waived pin off the scan flops
// =====================================================================

// A ring_clk register feeds an eng_clk scan flop and an eng_clk latch.
// The shift waiver names both data pins, and the latch's D is no scan
// data pin, so the shift waiver check must fail on it.

module sge_engine (eng_clk, ring_clk, scan_en, scan_in, data_in, data_out, latch_out);
  input eng_clk;
  input ring_clk;
  input scan_en;
  input scan_in;
  input data_in;
  output data_out;
  output latch_out;

  wire ring_q;

  SDFHx1_ASAP7_75t_R ring_hold (.CLK(ring_clk), .D(data_in), .SE(scan_en), .SI(scan_in), .QN(ring_q));
  SDFHx1_ASAP7_75t_R eng_take (.CLK(eng_clk), .D(ring_q), .SE(scan_en), .SI(ring_q), .QN(data_out));
  DLLx1_ASAP7_75t_R eng_catch (.CLK(eng_clk), .D(ring_q), .Q(latch_out));

endmodule
