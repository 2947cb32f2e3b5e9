// =====================================================================
// sge_gray_pointer.sv
// FIFO pointer with a registered gray copy
// =====================================================================

module sge_gray_pointer #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  output logic [WIDTH-2:0] address,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] binary_step;

  // advance often arrives late, so it only selects the stepped value
  assign binary_step = binary + 1'b1;
  assign address     = binary[WIDTH-2:0];

  // The gray copy is a register so that the far side never sees a glitch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      binary <= '0;
      gray   <= '0;
    end else if (advance) begin
      binary <= binary_step;
      gray   <= binary_step ^ (binary_step >> 1);
    end
  end

endmodule
