// =====================================================================
// sge_ctl_fence.sv
// Retired job map and oldest job number
// =====================================================================

module sge_ctl_fence
  import sge_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             retire_valid,
  input  logic [SEQ_W-1:0] retire_seq,
  output logic [SEQ_W-1:0] oldest
);

  logic [255:0] retired;
  logic         advance;

  // The pointer passes one retired job per cycle
  assign advance = retired[oldest];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired <= '0;
      oldest  <= '0;
    end else begin
      if (advance) begin
        retired[oldest] <= 1'b0;
        oldest          <= oldest + 1'b1;
      end
      if (retire_valid) begin
        retired[retire_seq] <= 1'b1;
      end
    end
  end

endmodule
