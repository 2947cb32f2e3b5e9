// =====================================================================
// sge_fence.sv
// Job numbering and retirement for fence ordering
// =====================================================================

module sge_fence (
  input  logic       clk,
  input  logic       rst_n,

  // Numbering at acceptance
  input  logic       take,
  output logic [7:0] next_seq,
  output logic       full,

  // Retirement at completion
  input  logic       retire_valid,
  input  logic [7:0] retire_seq,

  // Every job numbered before this one has retired
  output logic [7:0] oldest
);

  logic [255:0] retired;
  logic [7:0]   outstanding;

  assign outstanding = next_seq - oldest;
  assign full        = outstanding == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq <= '0;
      oldest   <= '0;
      retired  <= '0;
    end else begin
      if (take) begin
        next_seq <= next_seq + 8'd1;
      end

      // Walk the oldest pointer one retired job a cycle
      if (retired[oldest] && oldest != next_seq) begin
        oldest <= oldest + 8'd1;
      end

      for (int index = 0; index < 256; index++) begin
        if (retire_valid && retire_seq == 8'(index)) begin
          retired[index] <= 1'b1;
        end else if (retired[oldest] && oldest == 8'(index)) begin
          retired[index] <= 1'b0;
        end
      end
    end
  end

endmodule
