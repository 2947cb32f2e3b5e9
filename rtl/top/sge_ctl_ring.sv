// =====================================================================
// sge_ctl_ring.sv
// Top ring node and its eng_clk registers
// =====================================================================

module sge_ctl_ring
  import sge_pkg::*;
(
  // Ring side
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic               ring_in_valid,
  input  logic [RING_W-1:0]  ring_in_data,
  output logic               ring_node_valid,
  output logic [RING_W-1:0]  ring_node_data,

  // Engine side
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ring_rst_eng_n,
  input  logic [7:0]         queue_free,
  input  logic [15:0]        jobs_accepted,
  output logic [ENGINES-1:0] enable
);

  // ------------------------------------------------------------------
  // Ring stage
  // ------------------------------------------------------------------
  logic        busy;
  logic        request_toggle;
  logic        request_write;
  logic [5:0]  request_reg;
  logic [7:0]  request_value;
  logic        ack_seen;
  logic [15:0] response_data;
  logic        eng_rst_ring_n;
  logic        take;
  logic        answer;

  // While the eng_clk registers are in reset a request passes as at a
  // busy node, so that the master sends it again. The response goes out
  // in the first free ring slot after the ack.
  assign take   = ring_in_valid && !ring_in_data[31] && (ring_in_data[29:26] == 4'd0) && !busy &&
                  eng_rst_ring_n;
  assign answer = !ring_in_valid && busy && (ack_seen == request_toggle);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      busy            <= 1'b0;
      request_toggle  <= 1'b0;
      ring_node_valid <= 1'b0;
    end else begin
      ring_node_valid <= (ring_in_valid && !take) || answer;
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
      request_value <= ring_in_data[7:0];
    end
    if (ring_in_valid) begin
      ring_node_data <= ring_in_data;
    end else if (answer) begin
      ring_node_data <= {request_write ? RING_WACK : RING_RDATA, 4'd0, request_reg,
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

  // The top's eng_clk reset is known here only as the synchronizer's
  // output, so it comes over as a level. It asserts two to three ring_clk
  // cycles late, and a request taken in that time waits for the release.
  sge_sync_bit u_eng_reset_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (eng_rst_ring_n)
  );

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------
  // After a ring reset the acknowledge first copies the request toggle,
  // so a toggle left from before the reset is not taken as a request. An
  // eng_clk reset leaves both toggles alone, so that a request taken
  // before it is performed once the registers leave reset.
  logic        aligned;
  logic        perform;
  logic        write_enable;
  logic [15:0] read_value;

  assign perform      = rst_n && ring_rst_eng_n && aligned && (request_seen != ack_toggle);
  assign write_enable = perform && request_write && (request_reg == 6'h00);

  always_comb begin
    case (request_reg)
      6'h00:   read_value = {8'd0, enable};
      6'h01:   read_value = {8'd0, queue_free};
      6'h02:   read_value = jobs_accepted;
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
      enable <= 8'hFF;
    end else if (write_enable) begin
      enable <= request_value;
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      if (write_enable) begin
        response_data <= {8'd0, request_value};
      end else begin
        response_data <= read_value;
      end
    end
  end

endmodule
