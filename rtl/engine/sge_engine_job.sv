// =====================================================================
// sge_engine_job.sv
// Descriptor slots, job table, faults and completions
// =====================================================================

module sge_engine_job
  import sge_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Descriptor records and context loads
  input  logic         dsp_valid,
  input  logic [143:0] dsp_data,
  input  logic         dsp_flush,
  output logic         dsp_credit,
  input  logic         ctx_load_valid,
  input  logic [127:0] ctx_load_data,
  output logic         flush,

  // Beat commands to the packer
  input  logic         head_valid,
  input  logic         head_fault,
  input  logic         cmd_ready,
  output logic         cmd_valid,
  output logic         cmd_pop,
  output logic         cmd_keep,
  output logic [4:0]   cmd_first_lane,
  output logic [4:0]   cmd_last_lane,
  output logic         cmd_end,
  output logic [1:0]   cmd_kind,

  // Window job and finished jobs
  input  logic         win_valid,
  input  logic         win_last,
  output logic [47:0]  job_base_a,
  output logic [47:0]  job_base_b,
  output logic [31:0]  fin_residue,
  input  logic         fin_valid,
  input  logic [31:0]  fin_register,
  input  logic [31:0]  fin_bytes,
  input  logic [1:0]   fin_kind,

  // Marks that left the write ports
  input  logic         wra_done,
  input  logic         wrb_done,

  // Context save
  output logic         ctx_save_valid,
  output logic [7:0]   ctx_save_tag,
  output logic [127:0] ctx_save_data,
  input  logic         ctx_save_credit,

  // Completion
  output logic         cpl_valid,
  output logic [87:0]  cpl_data,
  input  logic         cpl_credit,

  // Counters for the ring registers
  output logic [15:0]  jobs_done,
  output logic [15:0]  faults
);

  localparam int JOBS = 4;
  localparam int SPW  = $clog2(DSP_SLOTS);
  localparam int SCW  = $clog2(DSP_SLOTS + 1);
  localparam int KW   = $clog2(CPL_CREDITS + 1);

  // ------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------
  logic         record_valid;
  logic [143:0] record;
  logic         load_valid;
  logic [127:0] load;
  logic         done_a_in;
  logic         done_b_in;
  logic         save_credit_in;
  logic         cpl_credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid   <= 1'b0;
      flush          <= 1'b0;
      load_valid     <= 1'b0;
      done_a_in      <= 1'b0;
      done_b_in      <= 1'b0;
      save_credit_in <= 1'b0;
      cpl_credit_in  <= 1'b0;
    end else begin
      record_valid   <= dsp_valid;
      flush          <= dsp_flush;
      load_valid     <= ctx_load_valid;
      done_a_in      <= wra_done;
      done_b_in      <= wrb_done;
      save_credit_in <= ctx_save_credit;
      cpl_credit_in  <= cpl_credit;
    end
  end

  always_ff @(posedge clk) begin
    record <= dsp_data;
    load   <= ctx_load_data;
  end

  // ------------------------------------------------------------------
  // Descriptor slots
  // ------------------------------------------------------------------
  logic [4:0]   slot_src_off   [DSP_SLOTS];
  logic [11:0]  slot_last_beat [DSP_SLOTS];
  logic [4:0]   slot_end_lane  [DSP_SLOTS];
  logic         slot_first     [DSP_SLOTS];
  logic         slot_last      [DSP_SLOTS];
  logic         slot_no_data   [DSP_SLOTS];
  logic         slot_flushed   [DSP_SLOTS];
  logic [7:0]   slot_tag       [DSP_SLOTS];
  logic [7:0]   slot_seq       [DSP_SLOTS];
  logic [47:0]  slot_dst_a     [DSP_SLOTS];
  logic [47:0]  slot_dst_b     [DSP_SLOTS];
  logic [31:0]  slot_residue   [DSP_SLOTS];
  logic [29:0]  slot_base      [DSP_SLOTS];
  logic [SPW-1:0] slot_write;
  logic [SPW-1:0] slot_read;
  logic [SCW-1:0] slot_count;
  logic         slot_pop;

  logic [16:0]  record_end;
  logic         record_resume;

  assign record_end    = {12'd0, record[4:0]} + {1'b0, record[20:5]} - 17'd1;
  assign record_resume = record[23] & load_valid;

  always_ff @(posedge clk) begin
    if (record_valid) begin
      slot_src_off[slot_write]   <= record[4:0];
      slot_last_beat[slot_write] <= record_end[16:5];
      slot_end_lane[slot_write]  <= record_end[4:0];
      slot_first[slot_write]     <= record[21];
      slot_last[slot_write]      <= record[22];
      slot_no_data[slot_write]   <= record[24];
      slot_tag[slot_write]       <= record[39:32];
      slot_seq[slot_write]       <= record[47:40];
      slot_dst_a[slot_write]     <= record[95:48] + (record_resume ? {18'd0, load[91:62]} : 48'd0);
      slot_dst_b[slot_write]     <= record[143:96] + (record_resume ? {18'd0, load[121:92]} : 48'd0);
      slot_residue[slot_write]   <= record_resume ? load[31:0] : CRC_INIT;
      slot_base[slot_write]      <= record_resume ? load[61:32] : 30'd0;
    end
  end

  // Records in the engine at a flush, and those that arrive during it, expect no beat
  always_ff @(posedge clk) begin
    for (int i = 0; i < DSP_SLOTS; i++) begin
      if (record_valid && slot_write == SPW'(i)) begin
        slot_flushed[i] <= flush;
      end else if (flush) begin
        slot_flushed[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_write <= '0;
      slot_read  <= '0;
      slot_count <= '0;
      dsp_credit <= 1'b0;
    end else begin
      if (record_valid) begin
        slot_write <= (slot_write == SPW'(DSP_SLOTS - 1)) ? '0 : slot_write + 1'b1;
      end
      if (slot_pop) begin
        slot_read <= (slot_read == SPW'(DSP_SLOTS - 1)) ? '0 : slot_read + 1'b1;
      end
      slot_count <= slot_count + SCW'(record_valid) - SCW'(slot_pop);
      dsp_credit <= slot_pop;
    end
  end

  // ------------------------------------------------------------------
  // Job table
  // ------------------------------------------------------------------
  // Pointers run modulo 2*JOBS. From oldest to newest: head (completion),
  // fin (next to finish), win (at the window), end (next end to push),
  // alloc (next free).
  logic [7:0]   job_tag     [JOBS];
  logic [7:0]   job_seq     [JOBS];
  logic [47:0]  job_dst_a   [JOBS];
  logic [47:0]  job_dst_b   [JOBS];
  logic [31:0]  job_residue [JOBS];
  logic [29:0]  job_base    [JOBS];
  logic [1:0]   job_status  [JOBS];
  logic [31:0]  job_crc     [JOBS];
  logic [31:0]  job_bytes   [JOBS];
  logic [JOBS-1:0] job_final;
  logic [JOBS-1:0] job_taken;
  logic [JOBS-1:0] job_marks;
  logic [JOBS-1:0] job_done_a;
  logic [JOBS-1:0] job_done_b;
  logic [JOBS-1:0] job_save;

  logic [2:0]   head_ptr;
  logic [2:0]   fin_ptr;
  logic [2:0]   win_ptr;
  logic [2:0]   end_ptr;
  logic [2:0]   alloc_ptr;
  logic [2:0]   in_flight;
  logic [2:0]   intake_ptr;
  logic [1:0]   head_index;

  assign in_flight  = alloc_ptr - head_ptr;
  assign intake_ptr = alloc_ptr - 3'd1;
  assign head_index = head_ptr[1:0];

  assign job_base_a  = job_dst_a[win_ptr[1:0]];
  assign job_base_b  = job_dst_b[win_ptr[1:0]];
  assign fin_residue = job_residue[fin_ptr[1:0]];

  // ------------------------------------------------------------------
  // Intake
  // ------------------------------------------------------------------
  logic         active;
  logic         discard;
  logic         aborted;
  logic [11:0]  beat_index;

  logic [SPW-1:0] h;
  logic         slot_ready;
  logic         expects_beats;
  logic         last_beat;
  logic         end_open;
  logic         replay;
  logic         start;
  logic         step;
  logic         record_done;
  logic         job_done;
  logic         fault_now;

  assign h             = slot_read;
  assign slot_ready    = (slot_count != '0);
  assign expects_beats = ~slot_no_data[h] & ~slot_flushed[h];
  assign last_beat     = (beat_index == slot_last_beat[h]);
  assign end_open      = (end_ptr != alloc_ptr);

  // Ends of aborted jobs are pushed again after a flush
  assign replay = end_open && !(active && end_ptr == intake_ptr);
  assign start  = !replay && !active && slot_ready && slot_first[h] &&
                  (in_flight < 3'(JOBS));
  assign step   = !replay && active && slot_ready && (!expects_beats || head_valid);

  assign record_done = step && (!expects_beats || last_beat);
  assign job_done    = record_done && slot_last[h];
  assign fault_now   = step && expects_beats && !discard && head_fault;
  assign slot_pop    = record_done && cmd_ready && !flush;

  always_comb begin
    cmd_valid      = 1'b0;
    cmd_pop        = 1'b0;
    cmd_keep       = 1'b0;
    cmd_end        = 1'b0;
    cmd_kind       = aborted ? STATUS_ABORT : STATUS_OK;
    cmd_first_lane = (beat_index == 12'd0) ? slot_src_off[h] : 5'd0;
    cmd_last_lane  = last_beat ? slot_end_lane[h] : 5'd31;
    if (!flush && cmd_ready) begin
      if (replay) begin
        cmd_valid = 1'b1;
        cmd_end   = 1'b1;
        cmd_kind  = STATUS_ABORT;
      end else if (step) begin
        cmd_valid = expects_beats | (job_done & end_open);
        cmd_pop   = expects_beats;
        cmd_keep  = expects_beats & ~discard & ~head_fault;
        cmd_end   = fault_now | (job_done & end_open);
        if (fault_now) begin
          cmd_kind = STATUS_FAULT;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      discard    <= 1'b0;
      aborted    <= 1'b0;
      beat_index <= 12'd0;
      alloc_ptr  <= 3'd0;
      end_ptr    <= 3'd0;
    end else if (flush) begin
      end_ptr <= fin_ptr + 3'(fin_valid);
      if (active) begin
        discard <= 1'b1;
        aborted <= 1'b1;
      end
    end else if (cmd_ready) begin
      if (replay) begin
        end_ptr <= end_ptr + 3'd1;
      end else if (start) begin
        active     <= 1'b1;
        discard    <= slot_flushed[h];
        aborted    <= slot_flushed[h];
        beat_index <= 12'd0;
        alloc_ptr  <= alloc_ptr + 3'd1;
      end else if (step) begin
        if (cmd_end) begin
          end_ptr <= end_ptr + 3'd1;
        end
        if (fault_now) begin
          discard <= 1'b1;
        end
        if (expects_beats) begin
          beat_index <= last_beat ? 12'd0 : beat_index + 12'd1;
        end
        if (!expects_beats) begin
          beat_index <= 12'd0;
        end
        if (job_done) begin
          active <= 1'b0;
        end
      end
    end
  end

  // A faulted job ends its windows at the fault, but its completion waits
  // until the intake has taken every beat of its records, so that no read
  // of the job is still on its way once software sees the completion.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_taken <= '0;
    end else if (!flush && cmd_ready && !replay) begin
      if (start) begin
        job_taken[alloc_ptr[1:0]] <= 1'b0;
      end else if (step && job_done) begin
        job_taken[intake_ptr[1:0]] <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Completion release and context save
  // ------------------------------------------------------------------
  logic [KW-1:0] cpl_credits;
  logic         save_busy;
  logic         save_sent;
  logic         head_live;
  logic         head_marked;
  logic         send_save;
  logic         release_head;

  assign head_live    = (in_flight != 3'd0) && job_final[head_index] && job_taken[head_index];
  assign head_marked  = ~job_marks[head_index] | (job_done_a[head_index] & job_done_b[head_index]);
  assign send_save    = head_live && job_save[head_index] && !save_sent && !save_busy;
  assign release_head = head_live && head_marked && (cpl_credits != '0) && !save_busy &&
                        (!job_save[head_index] || save_sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_credits    <= KW'(CPL_CREDITS);
      save_busy      <= 1'b0;
      save_sent      <= 1'b0;
      head_ptr       <= 3'd0;
      cpl_valid      <= 1'b0;
      ctx_save_valid <= 1'b0;
      jobs_done      <= 16'd0;
      faults         <= 16'd0;
    end else begin
      cpl_credits    <= cpl_credits - KW'(release_head) + KW'(cpl_credit_in);
      cpl_valid      <= release_head;
      ctx_save_valid <= send_save;
      if (send_save) begin
        save_busy <= 1'b1;
        save_sent <= 1'b1;
      end else if (save_credit_in) begin
        save_busy <= 1'b0;
      end
      if (release_head) begin
        save_sent <= 1'b0;
        head_ptr  <= head_ptr + 3'd1;
        jobs_done <= jobs_done + 16'd1;
        if (job_status[head_index] == STATUS_FAULT) begin
          faults <= faults + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_head) begin
      cpl_data <= {job_seq[head_index], job_bytes[head_index], job_crc[head_index],
                   6'd0, job_status[head_index], job_tag[head_index]};
    end
    if (send_save) begin
      ctx_save_tag  <= job_tag[head_index];
      ctx_save_data <= {5'd0, 1'b0, job_bytes[head_index][29:0], job_bytes[head_index][29:0],
                        job_bytes[head_index][29:0], ~job_crc[head_index]};
    end
  end

  // ------------------------------------------------------------------
  // Job table update
  // ------------------------------------------------------------------
  logic [JOBS-1:0] live;
  logic [JOBS-1:0] wait_a;
  logic [JOBS-1:0] wait_b;
  logic [JOBS-1:0] take_a;
  logic [JOBS-1:0] take_b;
  logic [1:0]   alloc_index;
  logic [1:0]   fin_index;

  assign alloc_index = alloc_ptr[1:0];
  assign fin_index   = fin_ptr[1:0];

  // Marks leave in job order, so each done belongs to the oldest job still waiting
  always_comb begin
    logic found_a;
    logic found_b;
    found_a = 1'b0;
    found_b = 1'b0;
    for (int k = 0; k < JOBS; k++) begin
      live[k] = 1'b0;
    end
    for (int k = 0; k < JOBS; k++) begin
      live[2'(head_ptr[1:0] + 2'(k))] = (3'(k) < in_flight);
    end
    take_a = '0;
    take_b = '0;
    for (int k = 0; k < JOBS; k++) begin
      wait_a[k] = live[k] & job_marks[k] & ~job_done_a[k];
      wait_b[k] = live[k] & job_marks[k] & ~job_done_b[k];
    end
    for (int k = 0; k < JOBS; k++) begin
      if (!found_a && wait_a[2'(head_ptr[1:0] + 2'(k))]) begin
        take_a[2'(head_ptr[1:0] + 2'(k))] = done_a_in & ~flush;
        found_a = 1'b1;
      end
      if (!found_b && wait_b[2'(head_ptr[1:0] + 2'(k))]) begin
        take_b[2'(head_ptr[1:0] + 2'(k))] = done_b_in & ~flush;
        found_b = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!flush && cmd_ready && !replay && start) begin
      job_tag[alloc_index]     <= slot_tag[h];
      job_seq[alloc_index]     <= slot_seq[h];
      job_dst_a[alloc_index]   <= slot_dst_a[h];
      job_dst_b[alloc_index]   <= slot_dst_b[h];
      job_residue[alloc_index] <= slot_residue[h];
      job_base[alloc_index]    <= slot_base[h];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fin_ptr    <= 3'd0;
      win_ptr    <= 3'd0;
      job_final  <= '0;
      job_marks  <= '0;
      job_done_a <= '0;
      job_done_b <= '0;
      job_save   <= '0;
    end else begin
      // Allocation
      if (!flush && cmd_ready && !replay && start) begin
        job_final[alloc_index]  <= 1'b0;
        job_marks[alloc_index]  <= 1'b1;
        job_done_a[alloc_index] <= 1'b0;
        job_done_b[alloc_index] <= 1'b0;
        job_save[alloc_index]   <= 1'b0;
      end

      // Window progress
      if (win_valid && win_last) begin
        win_ptr <= win_ptr + 3'd1;
      end

      // Finished jobs
      if (fin_valid) begin
        fin_ptr                <= fin_ptr + 3'd1;
        job_final[fin_index]   <= 1'b1;
        job_save[fin_index]    <= (fin_kind == STATUS_FAULT);
        job_status[fin_index]  <= fin_kind;
        job_crc[fin_index]     <= (fin_kind == STATUS_ABORT) ? 32'd0 : ~fin_register;
        job_bytes[fin_index]   <= (fin_kind == STATUS_ABORT) ? 32'd0 :
                                  {2'd0, job_base[fin_index]} + fin_bytes;
      end

      // Marks
      job_done_a <= (job_done_a | take_a);
      job_done_b <= (job_done_b | take_b);
      if (!flush && cmd_ready && !replay && start) begin
        job_done_a[alloc_index] <= 1'b0;
        job_done_b[alloc_index] <= 1'b0;
      end

      // Flush: finished jobs still waiting for marks are released as
      // ABORT, unfinished ones are aborted and end again with new marks.
      if (flush) begin
        win_ptr <= fin_ptr + 3'(fin_valid);
        for (int k = 0; k < JOBS; k++) begin
          if (live[k]) begin
            if (job_final[k] || (fin_valid && fin_index == 2'(k))) begin
              if (job_marks[k] && !(job_done_a[k] && job_done_b[k])) begin
                job_status[k] <= STATUS_ABORT;
                job_crc[k]    <= 32'd0;
                job_bytes[k]  <= 32'd0;
                job_marks[k]  <= 1'b0;
                job_save[k]   <= 1'b0;
              end
            end else begin
              job_done_a[k] <= 1'b0;
              job_done_b[k] <= 1'b0;
            end
          end
        end
      end
    end
  end

endmodule
