// =====================================================================
// sge_engine_ring.sv
// Register ring node and engine registers
// =====================================================================

module sge_engine_ring
  import sge_pkg::*;
(
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        eng_rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // Engine side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_eng_n,
  input  logic [2:0]  engine_id,
  input  logic [15:0] jobs_done,
  input  logic [15:0] faults
);

  // ------------------------------------------------------------------
  // Ring stage
  // ------------------------------------------------------------------
  logic [3:0]  node_id;
  logic        busy;
  logic        request_toggle;
  logic        request_write;
  logic [5:0]  request_reg;
  logic        request_value;
  logic        ack_seen;
  logic [15:0] response_data;
  logic        take;
  logic        answer;

  always_ff @(posedge ring_clk) begin
    node_id <= {1'b0, engine_id} + 4'd1;
  end

  // While the eng_clk registers are in reset a request passes as at a
  // busy node, so that the master sends it again
  assign take   = ring_in_valid && !ring_in_data[31] && (ring_in_data[29:26] == node_id) && !busy &&
                  eng_rst_ring_n;
  assign answer = !ring_in_valid && busy && (ack_seen == request_toggle);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      busy           <= 1'b0;
      request_toggle <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (ring_in_valid && !take) || answer;
      if (take) begin
        busy           <= 1'b1;
        request_toggle <= ~request_toggle;
      end else if (answer) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      request_write <= (ring_in_data[31:30] == RING_WRITE);
      request_reg   <= ring_in_data[25:20];
      request_value <= ring_in_data[0];
    end
    if (ring_in_valid) begin
      ring_out_data <= ring_in_data;
    end else if (answer) begin
      ring_out_data <= {request_write ? RING_WACK : RING_RDATA, node_id, request_reg,
                        4'd0, response_data};
    end
  end

  // ------------------------------------------------------------------
  // Handshake crossings
  // ------------------------------------------------------------------
  logic ack_toggle;
  logic request_seen;

  sge_sync_bit u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  sge_sync_bit u_ack_sync (
    .clk (ring_clk),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  // ------------------------------------------------------------------
  // Engine registers
  // ------------------------------------------------------------------
  // After a ring reset the acknowledge toggle first copies the request
  // toggle, so a toggle left over from before the reset is not taken as
  // a new request. An eng_clk reset leaves both toggles alone, so that a
  // request taken before it is performed once the registers leave reset.
  logic        aligned;
  logic        perform;
  logic        hold;
  logic [15:0] read_value;

  assign perform = rst_n && ring_rst_eng_n && aligned && (request_seen != ack_toggle);

  always_comb begin
    case (request_reg)
      6'h00:   read_value = {13'd0, engine_id};
      6'h01:   read_value = {15'd0, hold};
      6'h02:   read_value = jobs_done;
      6'h03:   read_value = faults;
      default: read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!ring_rst_eng_n) begin
      aligned <= 1'b0;
    end else if (!aligned) begin
      aligned    <= 1'b1;
      ack_toggle <= request_seen;
    end else if (perform) begin
      ack_toggle <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else if (perform && request_write && request_reg == 6'h01) begin
      hold <= request_value;
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      if (request_write && request_reg == 6'h01) begin
        response_data <= {15'd0, request_value};
      end else begin
        response_data <= read_value;
      end
    end
  end

endmodule
