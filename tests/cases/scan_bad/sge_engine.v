// =====================================================================
// sge_engine.v
// Partition netlist with two faulty scan chains
// =====================================================================

// Eight chains of three scan flops. Chain 6 has its middle flop's SE
// tied low, so it loads D in shift; chain 7 has a falling-edge flop in
// the middle, which takes its bit half a cycle early. Both look whole
// by their connections alone.

module sge_engine (eng_clk, ring_clk, eng_rst_n, ring_rst_n, test_mode, scan_en, scan_in, scan_out);
  input eng_clk;
  input ring_clk;
  input eng_rst_n;
  input ring_rst_n;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire shift_off;
  wire [7:0] first;
  wire [7:0] second;

  TIELOx1_ASAP7_75t_R tie_shift_off (.L(shift_off));

  // Chain 0
  SDFHx1_ASAP7_75t_R chain0_0 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(scan_in[0]), .QN(first[0]));
  SDFHx1_ASAP7_75t_R chain0_1 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(first[0]), .QN(second[0]));
  SDFHx1_ASAP7_75t_R chain0_2 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(second[0]), .QN(scan_out[0]));

  // Chain 1
  SDFHx1_ASAP7_75t_R chain1_0 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(scan_in[1]), .QN(first[1]));
  SDFHx1_ASAP7_75t_R chain1_1 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(first[1]), .QN(second[1]));
  SDFHx1_ASAP7_75t_R chain1_2 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(second[1]), .QN(scan_out[1]));

  // Chain 2
  SDFHx1_ASAP7_75t_R chain2_0 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(scan_in[2]), .QN(first[2]));
  SDFHx1_ASAP7_75t_R chain2_1 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(first[2]), .QN(second[2]));
  SDFHx1_ASAP7_75t_R chain2_2 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(second[2]), .QN(scan_out[2]));

  // Chain 3
  SDFHx1_ASAP7_75t_R chain3_0 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(scan_in[3]), .QN(first[3]));
  SDFHx1_ASAP7_75t_R chain3_1 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(first[3]), .QN(second[3]));
  SDFHx1_ASAP7_75t_R chain3_2 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(second[3]), .QN(scan_out[3]));

  // Chain 4
  SDFHx1_ASAP7_75t_R chain4_0 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(scan_in[4]), .QN(first[4]));
  SDFHx1_ASAP7_75t_R chain4_1 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(first[4]), .QN(second[4]));
  SDFHx1_ASAP7_75t_R chain4_2 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(second[4]), .QN(scan_out[4]));

  // Chain 5
  SDFHx1_ASAP7_75t_R chain5_0 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(scan_in[5]), .QN(first[5]));
  SDFHx1_ASAP7_75t_R chain5_1 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(first[5]), .QN(second[5]));
  SDFHx1_ASAP7_75t_R chain5_2 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(second[5]), .QN(scan_out[5]));

  // Chain 6
  SDFHx1_ASAP7_75t_R chain6_0 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(scan_in[6]), .QN(first[6]));
  SDFHx1_ASAP7_75t_R chain6_1 (.CLK(eng_clk), .D(shift_off), .SE(shift_off), .SI(first[6]), .QN(second[6]));
  SDFHx1_ASAP7_75t_R chain6_2 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(second[6]), .QN(scan_out[6]));

  // Chain 7
  SDFHx1_ASAP7_75t_R chain7_0 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(scan_in[7]), .QN(first[7]));
  SDFLx1_ASAP7_75t_R chain7_1 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(first[7]), .QN(second[7]));
  SDFHx1_ASAP7_75t_R chain7_2 (.CLK(eng_clk), .D(shift_off), .SE(scan_en), .SI(second[7]), .QN(scan_out[7]));

endmodule
