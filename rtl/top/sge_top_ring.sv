// =====================================================================
// sge_top_ring.sv
// Top ring node and its eng_clk registers
// =====================================================================

module sge_top_ring
  import sge_pkg::*;
(
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // Engine side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_eng_n,
  output logic [7:0]  enable,
  input  logic [7:0]  queue_free,
  input  logic        job_accepted
);

  // ------------------------------------------------------------------
  // Ring side: pass, take a request, send its response
  // ------------------------------------------------------------------
  logic        busy;
  logic        request_toggle;
  logic [1:0]  held_op;
  logic [5:0]  held_reg;
  logic [15:0] held_data;
  logic        ack_sync;
  logic        ack_seen;
  logic        answer;
  logic [15:0] answer_data;
  logic        mine;

  assign mine   = ring_in_valid && !ring_in_data[31] && ring_in_data[29:26] == 4'd0 && !busy;
  assign answer = busy && ack_sync != ack_seen && !ring_in_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      busy           <= 1'b0;
      request_toggle <= 1'b0;
      ack_seen       <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      // Idle, the seen acknowledge follows the engine side
      if (!busy) begin
        ack_seen <= ack_sync;
      end
      if (mine) begin
        busy           <= 1'b1;
        request_toggle <= ~request_toggle;
        ring_out_valid <= 1'b0;
      end else if (ring_in_valid) begin
        ring_out_valid <= 1'b1;
      end else if (answer) begin
        busy           <= 1'b0;
        ack_seen       <= ack_sync;
        ring_out_valid <= 1'b1;
      end else begin
        ring_out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (mine) begin
      held_op   <= ring_in_data[31:30];
      held_reg  <= ring_in_data[25:20];
      held_data <= ring_in_data[15:0];
    end
    if (ring_in_valid) begin
      ring_out_data <= ring_in_data;
    end else if (answer) begin
      ring_out_data <= {1'b1, held_op[0], 4'd0, held_reg, 4'd0, answer_data};
    end
  end

  // ------------------------------------------------------------------
  // Crossings
  // ------------------------------------------------------------------
  logic request_sync;
  logic ack_toggle;
  logic [15:0] result;

  sge_sync_bit u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  sge_sync_bit u_ack_sync (
    .clk (ring_clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  // The result is held while the acknowledge crosses
  assign answer_data = result;

  // ------------------------------------------------------------------
  // Engine side registers
  // ------------------------------------------------------------------
  logic        request_seen;
  logic        primed;
  logic        access;
  logic [15:0] jobs_accepted;
  logic [15:0] read_value;

  assign access = primed && ring_rst_eng_n && request_sync != request_seen;

  always_comb begin
    case (held_reg)
      6'h00:   read_value = {8'd0, enable};
      6'h01:   read_value = {8'd0, queue_free};
      6'h02:   read_value = jobs_accepted;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed        <= 1'b0;
      request_seen  <= 1'b0;
      ack_toggle    <= 1'b0;
      enable        <= 8'hFF;
      jobs_accepted <= '0;
    end else begin
      primed <= 1'b1;
      // Out of reset, or while the ring resets, adopt the request state
      if (!primed || !ring_rst_eng_n) begin
        request_seen <= request_sync;
      end else if (access) begin
        request_seen <= request_sync;
        ack_toggle   <= ~ack_toggle;
        if (held_op == RING_WRITE && held_reg == 6'h00) begin
          enable <= held_data[7:0];
        end
      end
      if (job_accepted) begin
        jobs_accepted <= jobs_accepted + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      if (held_op == RING_WRITE && held_reg == 6'h00) begin
        result <= {8'd0, held_data[7:0]};
      end else begin
        result <= read_value;
      end
    end
  end

endmodule
