// =====================================================================
// sge_ctl_complete.sv
// Completion records from the engines to the cpl port
// =====================================================================

module sge_ctl_complete
  import sge_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Engines
  input  logic [ENGINES-1:0]                eng_cpl_valid,
  input  logic [ENGINES-1:0][CPL_REC_W-1:0] eng_cpl_data,
  output logic [ENGINES-1:0]                eng_cpl_credit,

  // Completion port
  output logic                              cpl_valid,
  input  logic                              cpl_ready,
  output logic [CPL_W-1:0]                  cpl_data,

  // Retired jobs
  output logic                              retire_valid,
  output logic [2:0]                        retire_engine,
  output logic [SEQ_W-1:0]                  retire_seq
);

  // ------------------------------------------------------------------
  // Two records per engine, one per credit
  // ------------------------------------------------------------------
  logic [CPL_REC_W-1:0] held [ENGINES][CPL_CREDITS];
  logic [ENGINES-1:0]   held_full [CPL_CREDITS];
  logic [ENGINES-1:0]   write_side;
  logic [ENGINES-1:0]   read_side;
  logic [ENGINES-1:0]   waiting;
  logic [ENGINES-1:0]   pick;
  logic [2:0]           pick_index;
  logic                 pick_any;
  logic                 take;
  logic                 fifo_full;
  logic [CPL_REC_W-1:0] taken;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      waiting[e] = held_full[read_side[e]][e];
    end
  end

  sge_ctl_arbiter #(
    .N (ENGINES)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (waiting),
    .advance     (take),
    .grant       (pick),
    .grant_index (pick_index),
    .any         (pick_any)
  );

  assign take  = pick_any && !fifo_full;
  assign taken = held[pick_index][read_side[pick_index]];

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (eng_cpl_valid[e]) begin
        held[e][write_side[e]] <= eng_cpl_data[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_side     <= '0;
      read_side      <= '0;
      held_full[0]   <= '0;
      held_full[1]   <= '0;
      eng_cpl_credit <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        logic taken_here;

        taken_here = take && pick[e];
        if (eng_cpl_valid[e]) begin
          held_full[write_side[e]][e] <= 1'b1;
          write_side[e]               <= ~write_side[e];
        end
        if (taken_here) begin
          held_full[read_side[e]][e] <= 1'b0;
          read_side[e]               <= ~read_side[e];
        end
        eng_cpl_credit[e] <= taken_here;
      end
    end
  end

  // ------------------------------------------------------------------
  // Retire in the fence map and the engine's job count
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    retire_engine <= pick_index;
    retire_seq    <= taken[87:80];
  end

  // ------------------------------------------------------------------
  // Completion FIFO, its head is the port register
  // ------------------------------------------------------------------
  sge_ctl_fifo #(
    .WIDTH (CPL_W),
    .DEPTH (4)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (1'b0),
    .push       (take),
    .push_data  (taken[CPL_W-1:0]),
    .pop        (cpl_valid && cpl_ready),
    .head_valid (cpl_valid),
    .head_data  (cpl_data),
    .full       (fifo_full)
  );

endmodule
