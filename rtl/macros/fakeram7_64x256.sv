// =====================================================================
// fakeram7_64x256.sv
// Simulation model of the 64x256 single-port SRAM
// =====================================================================

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] words [64];

  // Write or read at the edge, read data after it
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        words[addr_in] <= wd_in;
      end else begin
        rd_out <= words[addr_in];
      end
    end
  end

endmodule
