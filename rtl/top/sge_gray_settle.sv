// =====================================================================
// sge_gray_settle.sv
// Holds one FIFO side closed after a flush
// =====================================================================

module sge_gray_settle #(
  parameter int CYCLES = 3
) (
  input  logic clk,
  input  logic rst_n,
  output logic open
);

  logic [CYCLES-1:0] count;

  // The far side's pointer copy passes two synchronizer stages before it
  // shows the reset value, so the side stays closed a few cycles longer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= {count[CYCLES-2:0], 1'b1};
    end
  end

  assign open = count[CYCLES-1];

endmodule
