// =====================================================================
// sge_ctl_arbiter.sv
// Round-robin arbiter with a one-hot grant
// =====================================================================

module sge_ctl_arbiter #(
  parameter int N = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [N-1:0]         request,
  input  logic                 advance,
  output logic [N-1:0]         grant,
  output logic [$clog2(N)-1:0] grant_index,
  output logic                 any
);

  logic [N-1:0] last;
  logic [N-1:0] above;
  logic [N-1:0] upper;
  logic [N-1:0] pool;

  // Requests above the last grant go first
  always_comb begin
    logic seen;

    seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      above[i] = seen;
      seen     = seen | last[i];
    end
  end

  assign upper = request & above;
  assign pool  = (upper != '0) ? upper : request;
  assign any   = (request != '0);

  // Lowest index of the pool
  always_comb begin
    grant       = '0;
    grant_index = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (pool[i]) begin
        grant       = '0;
        grant[i]    = 1'b1;
        grant_index = i[$clog2(N)-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= '0;
    end else if (advance && any) begin
      last <= grant;
    end
  end

endmodule
