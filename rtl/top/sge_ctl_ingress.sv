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
  input  logic              retire_valid,
  input  logic [SEQ_W-1:0]  retire_seq,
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
  logic [SEQ_W-1:0]  free_seq [3];
  logic [1:0]        free_count;
  logic [SEQ_W-1:0]  next_number;
  logic [SEQ_W-1:0]  job_number;
  logic [SEQ_W-1:0]  job_seq;
  logic              in_job;
  logic              number_valid;

  // The number handed out in the last cycle leaves the free list only now
  assign accept      = desc_valid && desc_ready;
  assign next_number = number_valid ? free_seq[1] : free_seq[0];
  assign job_seq     = desc_data[168] ? next_number
                     : number_valid   ? free_seq[0] : job_number;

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
  // Three free numbers wait for the next first descriptors, and a number
  // handed out leaves the list a cycle later, which keeps the numbering
  // off the port's path. A number is held from the moment the list takes
  // it until its job retires. Each cycle the list takes the lowest number
  // not held, found by blocks of 16, so the list refills in one cycle
  // whatever numbers are held. Number 255 is never handed out, because
  // the fence tracker shows it when no fenced job is released.
  logic [255:0]     held;
  logic [15:0]      block_free;
  logic [3:0]       block;
  logic [3:0]       offset;
  logic [15:0]      block_bits;
  logic [SEQ_W-1:0] search_seq;
  logic             found;
  logic             take_found;
  logic [1:0]       left;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      block_free[b] = ~&held[16*b +: 16];
    end
    block = '0;
    for (int b = 15; b >= 0; b--) begin
      if (block_free[b]) begin
        block = 4'(b);
      end
    end
    block_bits = ~held[16*block +: 16];
    offset     = '0;
    for (int k = 15; k >= 0; k--) begin
      if (block_bits[k]) begin
        offset = 4'(k);
      end
    end
  end

  assign search_seq = {block, offset};
  assign found      = |block_free;
  assign left       = free_count - 2'(number_valid);
  assign take_found = found && (left != 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= {1'b1, 252'd0, 3'b111};
    end else begin
      if (take_found) begin
        held[search_seq] <= 1'b1;
      end
      if (retire_valid) begin
        held[retire_seq] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_seq[0] <= 8'd0;
      free_seq[1] <= 8'd1;
      free_seq[2] <= 8'd2;
      free_count  <= 2'd3;
    end else begin
      logic [SEQ_W-1:0] kept [3];

      kept[0] = number_valid ? free_seq[1] : free_seq[0];
      kept[1] = number_valid ? free_seq[2] : free_seq[1];
      kept[2] = free_seq[2];
      if (take_found) begin
        kept[left] = search_seq;
      end

      free_seq[0] <= kept[0];
      free_seq[1] <= kept[1];
      free_seq[2] <= kept[2];
      free_count  <= left + 2'(take_found);
    end
  end

  // The counts follow a cycle late, off the port's path
  logic [7:0] open_jobs;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_number    <= '1;
      in_job        <= 1'b0;
      number_valid  <= 1'b0;
      jobs_accepted <= '0;
      open_jobs     <= '0;
    end else begin
      number_valid <= accept && desc_data[168];
      if (number_valid) begin
        jobs_accepted <= jobs_accepted + 1'b1;
        job_number    <= free_seq[0];
      end
      open_jobs <= open_jobs + 8'(number_valid) - 8'(retire_valid);
      if (accept) begin
        in_job <= !desc_data[169];
      end
    end
  end

  // ------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------
  // Ready looks one cycle ahead at the buffer count and the free queue
  // entries not yet claimed by buffered descriptors. The job count, the
  // free numbers and the open-job flag come from registers only, to keep
  // the descriptor bits off the ready path, so their limits carry a cycle
  // of margin.
  logic [1:0] count_next;
  logic [8:0] free_after;
  logic       ready_next;

  always_comb begin
    count_next = 2'(slot_full[0]) + 2'(slot_full[1]) + 2'(accept) - 2'(take);
    free_after = {1'b0, free_entries} - 9'(take) - 9'(count_next);
    ready_next = (count_next != 2'd2) && !free_after[8] && (free_after != 9'd0)
                 && (open_jobs < 8'd250) && (left >= 2'd2) && (in_job || any_enabled);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= ready_next;
    end
  end

endmodule
