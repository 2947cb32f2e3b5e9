// =====================================================================
// sge_ctl_ingress.sv
// Descriptor port registers and job numbering
// =====================================================================

module sge_ctl_ingress
  import sge_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Descriptor port
  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [DESC_W-1:0] desc_data,

  // Queue side
  output logic              head_valid,
  output logic [171:0]       head_data,
  output logic [SEQ_W-1:0]  head_seq,
  input  logic              take,
  input  logic [7:0]        free_entries,
  input  logic              any_enabled,

  // Job numbers
  input  logic [SEQ_W-1:0]  oldest,
  output logic [15:0]       jobs_accepted
);

  // ------------------------------------------------------------------
  // Two-entry buffer
  // ------------------------------------------------------------------
  logic [171:0]      slot_data [2];
  logic [SEQ_W-1:0]  slot_seq [2];
  logic [1:0]        slot_full;
  logic              read_sel;
  logic              write_sel;
  logic              accept;
  logic [SEQ_W-1:0]  next_seq;
  logic [SEQ_W-1:0]  job_seq;
  logic              in_job;

  assign accept       = desc_valid && desc_ready;
  assign job_seq      = desc_data[168] ? next_seq : next_seq - 1'b1;

  always_ff @(posedge clk) begin
    if (accept) begin
      slot_data[write_sel] <= desc_data[171:0];
      slot_seq[write_sel]  <= job_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
      read_sel  <= 1'b0;
      write_sel <= 1'b0;
    end else begin
      if (accept) begin
        slot_full[write_sel] <= 1'b1;
        write_sel            <= ~write_sel;
      end
      if (take) begin
        slot_full[read_sel] <= 1'b0;
        read_sel            <= ~read_sel;
      end
    end
  end

  assign head_valid = slot_full[read_sel];
  assign head_data  = slot_data[read_sel];
  assign head_seq   = slot_seq[read_sel];

  // ------------------------------------------------------------------
  // Job numbering
  // ------------------------------------------------------------------
  // The register count follows a cycle late, off the port's path
  logic counted_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq      <= '0;
      in_job        <= 1'b0;
      counted_first <= 1'b0;
      jobs_accepted <= '0;
    end else begin
      counted_first <= accept && desc_data[168];
      if (counted_first) begin
        jobs_accepted <= jobs_accepted + 1'b1;
      end
      if (accept) begin
        in_job <= !desc_data[169];
        if (desc_data[168]) begin
          next_seq <= next_seq + 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------
  // Ready looks one cycle ahead at the buffer count and the free queue
  // entries not yet claimed by buffered descriptors. The job count and
  // the open-job flag come from registers only, to keep the descriptor
  // bits off the ready path, so their limits carry a cycle of margin.
  logic [1:0] count_next;
  logic [8:0] free_after;
  logic [7:0] outstanding;
  logic       ready_next;

  always_comb begin
    count_next  = 2'(slot_full[0]) + 2'(slot_full[1]) + 2'(accept) - 2'(take);
    free_after  = {1'b0, free_entries} - 9'(take) - 9'(count_next);
    outstanding = next_seq - oldest;
    ready_next  = (count_next != 2'd2) && !free_after[8] && (free_after != 9'd0)
                  && (outstanding < 8'd252) && (in_job || any_enabled);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= ready_next;
    end
  end

endmodule
