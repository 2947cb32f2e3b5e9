// =====================================================================
// sge_merge_stage.sv
// One column of the write merge chain
// =====================================================================

module sge_merge_stage #(
  parameter int COLUMN   = 0,
  parameter bit HAS_EAST = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         open,

  // North engine 2c
  input  logic         north_valid,
  input  logic [310:0] north_beat,
  output logic         north_ready,

  // South engine 2c+1
  input  logic         south_valid,
  input  logic [310:0] south_beat,
  output logic         south_ready,

  // Stream of the columns further east
  input  logic         east_valid,
  input  logic [313:0] east_beat,
  output logic         east_ready,
  input  logic [3:0]   east_engines,

  // Stream toward the west
  output logic         out_valid,
  output logic [313:0] out_beat,
  input  logic         out_ready,
  output logic [3:0]   out_engines
);

  localparam int         WEIGHT_W = 3;
  localparam logic [2:0] NORTH_ID = 3'(2 * COLUMN);
  localparam logic [2:0] SOUTH_ID = 3'(2 * COLUMN + 1);

  logic [2:0]          grant;
  logic [2:0]          ready;
  logic [2:0]          push_from;
  logic                push;
  logic                pop;
  logic [313:0]        push_beat;
  logic [1:0]          held;
  logic [1:0]          held_next;
  logic                held_empty;
  logic                held_one;
  logic                held_full;
  logic [313:0]        second_beat;

  logic [2:0]          request;
  logic [WEIGHT_W-1:0] east_share;
  logic                north_left;
  logic                south_left;
  logic [WEIGHT_W-1:0] east_left;
  logic                north_after;
  logic                south_after;
  logic [WEIGHT_W-1:0] east_after;
  logic [2:0]          in_round;
  logic                new_round;
  logic [2:0]          eligible;
  logic [2:0]          grant_next;

  // ------------------------------------------------------------------
  // Transfers
  // ------------------------------------------------------------------
  assign north_ready = ready[0];
  assign south_ready = ready[1];
  assign east_ready  = ready[2];

  assign push_from = grant & {east_valid & HAS_EAST, south_valid, north_valid};
  assign push      = push_from != 3'b000;
  assign pop       = out_valid & out_ready;

  // The grant is one-hot from a register, so the select is early
  always_comb begin
    push_beat = '0;
    if (grant[0]) begin
      push_beat = {NORTH_ID, north_beat};
    end
    if (grant[1]) begin
      push_beat = push_beat | {SOUTH_ID, south_beat};
    end
    if (grant[2] && HAS_EAST) begin
      push_beat = push_beat | east_beat;
    end
  end

  // ------------------------------------------------------------------
  // Weighted round robin
  // ------------------------------------------------------------------
  // A round gives each engine of the column one beat and the east input
  // one beat for each busy engine east of it, so every busy engine gets
  // the same share whichever engines are enabled or idle. Shares are
  // spent on transfers only. An input without a request gives up the
  // rest of its share, and a new round starts once no requester has a
  // share left. An input that is moving a beat counts as requesting, so
  // a burst keeps its grant without a gap.
  sge_chain_engines u_engines (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      ({south_valid, north_valid}),
    .east_engines (HAS_EAST ? east_engines : 4'd0),
    .engines      (out_engines)
  );

  // A beat from the east may arrive before its engine is counted here
  assign east_share  = east_engines == 4'd0 ? WEIGHT_W'(1) : WEIGHT_W'(east_engines);

  assign request     = {east_valid & HAS_EAST, south_valid, north_valid};
  assign north_after = north_left & ~push_from[0];
  assign south_after = south_left & ~push_from[1];
  assign east_after  = east_left - WEIGHT_W'(push_from[2]);
  assign in_round    = request & {east_after != '0, south_after, north_after};
  assign new_round   = in_round == 3'b000;
  assign eligible    = new_round ? request : in_round;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_left <= 1'b1;
      south_left <= 1'b1;
      east_left  <= WEIGHT_W'(1);
    end else if (new_round) begin
      north_left <= 1'b1;
      south_left <= 1'b1;
      east_left  <= east_share;
    end else begin
      north_left <= north_after;
      south_left <= south_after;
      east_left  <= east_after;
    end
  end

  // Grant only while the buffer keeps an entry free after this cycle.
  // Without any request the grant rests on the east input, so that a
  // beat coming down an idle chain crosses each column in one cycle.
  always_comb begin
    grant_next = 3'b000;
    if (open && held_next != 2'd2) begin
      if (eligible[2]) begin
        grant_next[2] = 1'b1;
      end else if (eligible[0]) begin
        grant_next[0] = 1'b1;
      end else if (eligible[1]) begin
        grant_next[1] = 1'b1;
      end else if (HAS_EAST) begin
        grant_next[2] = 1'b1;
      end else begin
        grant_next[0] = 1'b1;
      end
    end
  end

  // The ready outputs have registers of their own, apart from the
  // grant that selects the wide input mux, so that they carry no load
  // on their way to the partitions.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 3'b000;
      ready <= 3'b000;
    end else begin
      grant <= grant_next;
      ready <= grant_next;
    end
  end

  // ------------------------------------------------------------------
  // Buffer, two entries
  // ------------------------------------------------------------------
  // The head entry drives the stream west, the second one fills only
  // when the head is held.
  assign held_next = held + 2'(push) - 2'(pop);
  assign out_valid = ~held_empty;

  // The fill level is also kept one-hot, so that the wide selects below
  // start from registers and the ready from the west alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held       <= '0;
      held_empty <= 1'b1;
      held_one   <= 1'b0;
      held_full  <= 1'b0;
    end else begin
      held       <= held_next;
      held_empty <= held_next == 2'd0;
      held_one   <= held_next == 2'd1;
      held_full  <= held_next == 2'd2;
    end
  end

  // The head loads when it leaves or is empty, from the second entry
  // when that one is full
  always_ff @(posedge clk) begin
    if (out_ready || held_empty) begin
      if (held_full) begin
        out_beat <= second_beat;
      end else begin
        out_beat <= push_beat;
      end
    end
  end

  // The second entry loads whenever the head holds one and stays. It
  // matters only once a push fills it, so the engine's valid is kept
  // off this wide enable.
  always_ff @(posedge clk) begin
    if (held_one && !out_ready) begin
      second_beat <= push_beat;
    end
  end

  // Ready is granted only with room, so a push never meets a full buffer
  // Checked from the first reset on, since the state is arbitrary before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && held == 2'd2))
        else $error("merge column %0d took a beat while full", COLUMN);
    end
  end

endmodule
