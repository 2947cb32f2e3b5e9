// =====================================================================
// sge_chain_engines.sv
// Busy engines at and east of a chain column
// =====================================================================

module sge_chain_engines #(
  parameter int HOLD = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] request,
  input  logic [3:0] east_engines,
  output logic [3:0] engines
);

  localparam int COUNT_W = $clog2(HOLD + 1);

  logic [1:0][COUNT_W-1:0] left;
  logic [1:0]              busy;

  // An engine counts as busy for HOLD cycles after its last request, so
  // that one which moves its beat at once still counts between beats
  for (genvar side = 0; side < 2; side++) begin : g_side
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        left[side] <= '0;
      end else if (request[side]) begin
        left[side] <= COUNT_W'(HOLD);
      end else if (left[side] != '0) begin
        left[side] <= left[side] - COUNT_W'(1);
      end
    end

    assign busy[side] = left[side] != '0;
  end

  // One register per column, so the count reaches the column further
  // west a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engines <= '0;
    end else begin
      engines <= east_engines + 4'(busy[0]) + 4'(busy[1]);
    end
  end

endmodule
