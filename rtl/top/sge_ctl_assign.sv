// =====================================================================
// sge_ctl_assign.sv
// Job counts per engine and least-loaded choice
// =====================================================================

module sge_ctl_assign
  import sge_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [ENGINES-1:0] enable,
  input  logic               assign_valid,
  input  logic [2:0]         assign_engine,
  input  logic               retire_valid,
  input  logic [2:0]         retire_engine,
  output logic               choice_valid,
  output logic [2:0]         choice,
  output logic [8*ENGINES-1:0] engine_jobs
);

  // ------------------------------------------------------------------
  // Jobs assigned and not completed
  // ------------------------------------------------------------------
  logic [7:0] load [ENGINES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        load[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        load[e] <= load[e] + 8'(assign_valid && assign_engine == 3'(e))
                           - 8'(retire_valid && retire_engine == 3'(e));
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_jobs[8*e +: 8] = load[e];
    end
  end

  // ------------------------------------------------------------------
  // Least loaded, lowest index among equals
  // ------------------------------------------------------------------
  // Pairwise compares keep the choice within one cycle. The choice
  // trails the counts by a cycle, so the queue assigns no first
  // descriptor in the cycle after an assignment.
  logic [ENGINES-1:0] best;
  logic [2:0]         best_index;

  always_comb begin
    best       = '0;
    best_index = '0;
    for (int i = 0; i < ENGINES; i++) begin
      best[i] = enable[i];
      for (int j = 0; j < ENGINES; j++) begin
        if (j < i && enable[j] && load[j] <= load[i]) begin
          best[i] = 1'b0;
        end
        if (j > i && enable[j] && load[j] < load[i]) begin
          best[i] = 1'b0;
        end
      end
    end
    for (int i = ENGINES - 1; i >= 0; i--) begin
      if (best[i]) begin
        best_index = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      choice       <= '0;
    end else begin
      choice_valid <= (best != '0);
      choice       <= best_index;
    end
  end

endmodule
