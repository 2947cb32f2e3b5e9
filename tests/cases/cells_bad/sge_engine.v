// =====================================================================
// sge_engine.v
// Small netlist over the hold, SLVT and clock limits
// =====================================================================

// Two SLVT registers: the second is clocked through eight delay cells,
// far past the skew and insertion limits, and its data passes four
// repair buffers, far past the hold-buffer share.

module sge_engine (eng_clk, data_in, data_out);
  input eng_clk;
  input data_in;
  output data_out;

  wire [8:0] late_clock;
  wire [4:0] held;

  assign late_clock[0] = eng_clk;

  // Clock through delay cells
  HB4xp67_ASAP7_75t_SL clock_delay_0 (.A(late_clock[0]), .Y(late_clock[1]));
  HB4xp67_ASAP7_75t_SL clock_delay_1 (.A(late_clock[1]), .Y(late_clock[2]));
  HB4xp67_ASAP7_75t_SL clock_delay_2 (.A(late_clock[2]), .Y(late_clock[3]));
  HB4xp67_ASAP7_75t_SL clock_delay_3 (.A(late_clock[3]), .Y(late_clock[4]));
  HB4xp67_ASAP7_75t_SL clock_delay_4 (.A(late_clock[4]), .Y(late_clock[5]));
  HB4xp67_ASAP7_75t_SL clock_delay_5 (.A(late_clock[5]), .Y(late_clock[6]));
  HB4xp67_ASAP7_75t_SL clock_delay_6 (.A(late_clock[6]), .Y(late_clock[7]));
  HB4xp67_ASAP7_75t_SL clock_delay_7 (.A(late_clock[7]), .Y(late_clock[8]));

  // Registers and the repaired path between them
  DFFHQNx1_ASAP7_75t_SL first (.CLK(eng_clk), .D(data_in), .QN(held[0]));
  BUFx2_ASAP7_75t_SL hold1 (.A(held[0]), .Y(held[1]));
  BUFx2_ASAP7_75t_SL hold2 (.A(held[1]), .Y(held[2]));
  BUFx2_ASAP7_75t_SL hold3 (.A(held[2]), .Y(held[3]));
  BUFx2_ASAP7_75t_SL hold4 (.A(held[3]), .Y(held[4]));
  DFFHQNx1_ASAP7_75t_SL second (.CLK(late_clock[8]), .D(held[4]), .QN(data_out));

endmodule
