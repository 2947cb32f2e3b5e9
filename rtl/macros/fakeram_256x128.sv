// =====================================================================
// fakeram_256x128.sv
// Simulation model of the 256x128 single-port SRAM
// =====================================================================

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] words [256];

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
