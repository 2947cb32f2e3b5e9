// =====================================================================
// sge_reset_copy.sv
// Registered copy of a synchronized reset
// =====================================================================

module sge_reset_copy (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic copy;

  // Placed by its loads, so the long wire from the synchronizer ends
  // at one register. Assert and release both lag the input by a cycle.
  always_ff @(posedge clk) begin
    copy <= rst_n_in;
  end

  // Shift mode keeps every register out of reset
  assign rst_n_out = copy | test_mode;

endmodule
