// =====================================================================
// sge_ctl_chain_stage.sv
// One column of a completion or save chain
// =====================================================================

module sge_ctl_chain_stage #(
  parameter int WIDTH          = 88,
  parameter int DEPTH          = 2,
  parameter int COLUMN         = 0,
  parameter bit HAS_EAST       = 1'b1,
  parameter bit RETURN_ON_MOVE = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,

  // North engine 2c
  input  logic             north_valid,
  input  logic [WIDTH-1:0] north_data,
  input  logic             north_release,
  output logic             north_credit,

  // South engine 2c+1
  input  logic             south_valid,
  input  logic [WIDTH-1:0] south_data,
  input  logic             south_release,
  output logic             south_credit,

  // Stream of the columns further east
  input  logic             east_valid,
  input  logic [WIDTH+2:0] east_data,
  output logic             east_ready,
  input  logic [3:0]       east_engines,

  // Stream toward the west
  output logic             out_valid,
  output logic [WIDTH+2:0] out_data,
  input  logic             out_ready,
  output logic [3:0]       out_engines
);

  localparam int         WEIGHT_W = 3;
  localparam logic [2:0] NORTH_ID = 3'(2 * COLUMN);
  localparam logic [2:0] SOUTH_ID = 3'(2 * COLUMN + 1);

  // Engine buffers, side 0 north and side 1 south, entry 0 the oldest
  logic [1:0]             arrive;
  logic [WIDTH-1:0]       arrive_data [2];
  logic [DEPTH-1:0]       full        [2];
  logic [DEPTH-1:0]       remaining   [2];
  logic [DEPTH-1:0]       full_next   [2];
  logic [DEPTH-1:0]       write_slot  [2];
  logic [WIDTH-1:0]       entry       [2][DEPTH];
  logic [1:0]             move;
  logic [1:0]             moved;
  logic [1:0]             kept;

  // Hop toward the west
  logic [2:0]             grant;
  logic [2:0]             push_from;
  logic                   push;
  logic                   pop;
  logic [WIDTH+2:0]       push_data;
  logic [1:0]             held;
  logic [1:0]             held_next;
  logic                   held_empty;
  logic                   held_one;
  logic                   held_full;
  logic [WIDTH+2:0]       second_data;

  // Weighted round robin
  logic [2:0]             request;
  logic [WEIGHT_W-1:0]    east_share;
  logic                   north_left;
  logic                   south_left;
  logic [WEIGHT_W-1:0]    east_left;
  logic                   north_after;
  logic                   south_after;
  logic [WEIGHT_W-1:0]    east_after;
  logic [2:0]             in_round;
  logic                   new_round;
  logic [2:0]             eligible;
  logic [2:0]             grant_next;

  // ------------------------------------------------------------------
  // Engine buffers
  // ------------------------------------------------------------------
  // Each buffer holds as many records as its engine has credits. The
  // record enters the lowest free entry, and the buffer shifts toward
  // entry 0 when its head moves west.
  assign arrive         = {south_valid, north_valid};
  assign arrive_data[0] = north_data;
  assign arrive_data[1] = south_data;

  // A buffer is granted only while it keeps a record after its cycle,
  // so a granted buffer always holds one and the grant alone moves it.
  // That keeps the far side's fill level off the grant's path.
  assign move           = grant[1:0];

  for (genvar side = 0; side < 2; side++) begin : g_side
    assign remaining[side]  = move[side] ? (full[side] >> 1) : full[side];
    assign full_next[side]  = arrive[side] ? DEPTH'({remaining[side], 1'b1}) : remaining[side];
    assign write_slot[side] = full_next[side] & ~remaining[side];
    assign kept[side]       = remaining[side][0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full[side] <= '0;
      end else begin
        full[side] <= full_next[side];
      end
    end

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      if (slot + 1 < DEPTH) begin : g_shift
        always_ff @(posedge clk) begin
          if (write_slot[side][slot]) begin
            entry[side][slot] <= arrive_data[side];
          end else if (move[side]) begin
            entry[side][slot] <= entry[side][slot+1];
          end
        end
      end else begin : g_last
        always_ff @(posedge clk) begin
          if (write_slot[side][slot]) begin
            entry[side][slot] <= arrive_data[side];
          end
        end
      end
    end

    // Grants find a record, and the engine sends only against a credit
    // Checked from the first reset on, since the state is arbitrary before it
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(grant[side] && !full[side][0]))
          else $error("chain column %0d granted the empty buffer of engine %0d", COLUMN, 2 * COLUMN + side);
        assert (!(arrive[side] && remaining[side][DEPTH-1]))
          else $error("chain column %0d took a record from engine %0d while full", COLUMN, 2 * COLUMN + side);
      end
    end
  end

  // ------------------------------------------------------------------
  // Credits
  // ------------------------------------------------------------------
  // A completion credit returns as its record moves west. A save credit
  // passes straight through from the fault store's register, which pulses
  // in the cycle after the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved <= 2'b00;
    end else begin
      moved <= move;
    end
  end

  assign north_credit = RETURN_ON_MOVE ? moved[0] : north_release;
  assign south_credit = RETURN_ON_MOVE ? moved[1] : south_release;

  // ------------------------------------------------------------------
  // Transfers
  // ------------------------------------------------------------------
  assign east_ready = grant[2];
  assign push_from  = {grant[2] & east_valid & HAS_EAST, move};
  assign push       = push_from != 3'b000;
  assign pop        = out_valid & out_ready;

  // The grant is one-hot from a register, so the select is early
  always_comb begin
    push_data = '0;
    if (grant[0]) begin
      push_data = {NORTH_ID, entry[0][0]};
    end
    if (grant[1]) begin
      push_data = push_data | {SOUTH_ID, entry[1][0]};
    end
    if (grant[2] && HAS_EAST) begin
      push_data = push_data | east_data;
    end
  end

  // ------------------------------------------------------------------
  // Weighted round robin
  // ------------------------------------------------------------------
  // A round gives each engine of the column one record and the east
  // input one record for each busy engine east of it, spent on transfers
  // only. An input without a request gives up the rest of its share, and
  // a new round starts once no requester has a share left. An engine
  // buffer requests with what stays after this cycle, so a record that
  // arrives now is seen in the next cycle.
  sge_chain_engines u_engines (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      ({full[1][0], full[0][0]}),
    .east_engines (HAS_EAST ? east_engines : 4'd0),
    .engines      (out_engines)
  );

  // A record from the east may arrive before its engine is counted here
  assign east_share  = east_engines == 4'd0 ? WEIGHT_W'(1) : WEIGHT_W'(east_engines);

  assign request     = {east_valid & HAS_EAST, kept};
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
  // record coming down an idle chain crosses each column in one cycle.
  always_comb begin
    grant_next = 3'b000;
    if (held_next != 2'd2) begin
      if (eligible[2]) begin
        grant_next[2] = 1'b1;
      end else if (eligible[0]) begin
        grant_next[0] = 1'b1;
      end else if (eligible[1]) begin
        grant_next[1] = 1'b1;
      end else if (HAS_EAST) begin
        grant_next[2] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 3'b000;
    end else begin
      grant <= grant_next;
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
        out_data <= second_data;
      end else begin
        out_data <= push_data;
      end
    end
  end

  // The second entry loads whenever the head holds one and stays. It
  // matters only once a push fills it, so the engine's valid is kept
  // off this wide enable.
  always_ff @(posedge clk) begin
    if (held_one && !out_ready) begin
      second_data <= push_data;
    end
  end

  // Grants need room, so a push never meets a full buffer
  // Checked from the first reset on, since the state is arbitrary before it
  logic reset_seen_2 = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_2 <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen_2) begin
      assert (!(push && held == 2'd2))
        else $error("chain column %0d moved a record while full", COLUMN);
    end
  end

endmodule
