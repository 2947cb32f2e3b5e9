// =====================================================================
// sge_engine_realign.sv
// Destination realigner, output buffer and write port
// =====================================================================

module sge_engine_realign
  import sge_pkg::*;
#(
  parameter int DEPTH = STAGE_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  // Window and the job's destination start
  input  logic         win_valid,
  input  logic [127:0] win_data,
  input  logic [4:0]   win_count,
  input  logic         win_first,
  input  logic         win_last,
  input  logic [47:0]  job_base,

  // Room for the next window
  output logic         space_one,
  output logic         space_two,

  // Write port
  output logic         wr_valid,
  output logic [42:0]  wr_addr,
  output logic [255:0] wr_data,
  output logic [4:0]   wr_first,
  output logic [4:0]   wr_final,
  output logic         wr_empty,
  output logic         wr_last,
  input  logic         wr_ready
);

  localparam int CW  = $clog2(DEPTH + 1);
  localparam int PW  = $clog2(DEPTH);

  // ------------------------------------------------------------------
  // Beat assembly
  // ------------------------------------------------------------------
  logic [4:0]   pos;
  logic [42:0]  addr;
  logic [255:0] current;
  logic [4:0]   current_first;
  logic         current_some;
  logic         pending;
  logic [4:0]   pending_final;
  logic         held;

  logic [4:0]   pos_in;
  logic [42:0]  addr_in;
  logic         some_in;
  logic [4:0]   first_in;
  logic [5:0]   window_end;
  logic         complete;
  logic         spill;
  logic [255:0] rotate_stage [6];
  logic [255:0] rotated;
  logic [31:0]  window_lanes;
  logic [255:0] merged;

  assign pos_in     = win_first ? job_base[4:0] : pos;
  assign addr_in    = win_first ? job_base[47:5] : addr;
  assign some_in    = ~win_first & current_some;
  assign first_in   = some_in ? current_first : pos_in;
  assign window_end = {1'b0, pos_in} + {1'b0, win_count};
  assign complete   = window_end[5];
  assign spill      = complete & (window_end[4:0] != 5'd0);

  // Byte j of the window lands on lane pos + j
  always_comb begin
    rotate_stage[0] = {128'd0, win_data};
    for (int s = 0; s < 5; s++) begin
      if (pos_in[s]) begin
        rotate_stage[s+1] = (rotate_stage[s] << (8 << s)) | (rotate_stage[s] >> (256 - (8 << s)));
      end else begin
        rotate_stage[s+1] = rotate_stage[s];
      end
    end
  end

  assign rotated = rotate_stage[5];

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      window_lanes[p] = (5'(p) >= pos_in) && (6'(p) < window_end);
      merged[8*p +: 8] = window_lanes[p] ? rotated[8*p +: 8] : current[8*p +: 8];
    end
  end

  // ------------------------------------------------------------------
  // Output buffer write
  // ------------------------------------------------------------------
  logic         buffer_push;
  logic [255:0] push_data;
  logic [42:0]  push_addr;
  logic [4:0]   push_first;
  logic [4:0]   push_final;
  logic         push_empty;
  logic         push_last;
  logic         mark_tail;
  logic         release_held;
  logic         hold_next;

  always_comb begin
    buffer_push  = 1'b0;
    push_data    = merged;
    push_addr    = addr_in;
    push_first   = first_in;
    push_final   = 5'd31;
    push_empty   = 1'b0;
    push_last    = 1'b0;
    mark_tail    = 1'b0;
    release_held = 1'b0;
    hold_next    = 1'b0;
    if (pending) begin
      buffer_push = 1'b1;
      push_data   = current;
      push_addr   = addr;
      push_first  = 5'd0;
      push_final  = pending_final;
      push_last   = 1'b1;
    end else if (win_valid) begin
      if (complete) begin
        buffer_push = 1'b1;
        push_last   = win_last & ~spill;
        hold_next   = ~win_last & ~spill;
      end else if (win_last) begin
        if (held && win_count == 5'd0) begin
          mark_tail    = 1'b1;
          release_held = 1'b1;
        end else begin
          buffer_push  = 1'b1;
          push_empty   = ~(some_in | (win_count != 5'd0));
          push_first   = push_empty ? 5'd0 : first_in;
          push_final   = push_empty ? 5'd0 : window_end[4:0] - 5'd1;
          push_last    = 1'b1;
          release_held = 1'b1;
        end
      end else if (win_count != 5'd0) begin
        release_held = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pos          <= 5'd0;
      current_some <= 1'b0;
      pending      <= 1'b0;
      held         <= 1'b0;
    end else begin
      if (pending) begin
        pending      <= 1'b0;
        current_some <= 1'b0;
      end else if (win_valid) begin
        pos <= window_end[4:0];
        if (complete) begin
          current_some <= spill & ~win_last;
          pending      <= spill & win_last;
        end else begin
          current_some <= ~win_last & (some_in | (win_count != 5'd0));
        end
      end
      if (hold_next) begin
        held <= 1'b1;
      end else if (release_held) begin
        held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid && !pending) begin
      current       <= complete ? rotated : merged;
      current_first <= complete ? 5'd0 : first_in;
      addr          <= complete ? addr_in + 43'd1 : addr_in;
      pending_final <= window_end[4:0] - 5'd1;
    end
  end

  // ------------------------------------------------------------------
  // Output buffer
  // ------------------------------------------------------------------
  logic [255:0] buffer_data  [DEPTH];
  logic [42:0]  buffer_addr  [DEPTH];
  logic [4:0]   buffer_first [DEPTH];
  logic [4:0]   buffer_final [DEPTH];
  logic         buffer_empty [DEPTH];
  logic         buffer_last  [DEPTH];
  logic [CW-1:0] buffer_count;
  logic [PW-1:0] buffer_write;
  logic [PW-1:0] buffer_read;
  logic [PW-1:0] buffer_tail;
  logic [PW-1:0] read_next;
  logic [CW-1:0] count_kept;
  logic [CW-1:0] count_popped;
  logic         head_ready;
  logic         advance;
  logic         buffer_pop;

  assign buffer_tail = (buffer_write == '0) ? PW'(DEPTH - 1) : buffer_write - 1'b1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (buffer_push && buffer_write == PW'(i)) begin
        buffer_data[i]  <= push_data;
        buffer_addr[i]  <= push_addr;
        buffer_first[i] <= push_first;
        buffer_final[i] <= push_final;
        buffer_empty[i] <= push_empty;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (buffer_push && buffer_write == PW'(i)) begin
        buffer_last[i] <= push_last;
      end else if (mark_tail && buffer_tail == PW'(i)) begin
        buffer_last[i] <= 1'b1;
      end
    end
  end

  // The held beat is always the tail and leaves once its mark is known.
  // Both next states are formed ahead, so wr_ready only selects between
  // them within two gate levels.
  assign head_ready   = (buffer_count != '0) && !(held && buffer_count == CW'(1));
  assign advance      = wr_ready | ~wr_valid;
  assign buffer_pop   = advance & head_ready;
  assign read_next    = (buffer_read == PW'(DEPTH - 1)) ? '0 : buffer_read + 1'b1;
  assign count_kept   = buffer_count + CW'(buffer_push);
  assign count_popped = count_kept - CW'(head_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      buffer_count <= '0;
      buffer_write <= '0;
      buffer_read  <= '0;
    end else begin
      if (buffer_push) begin
        buffer_write <= (buffer_write == PW'(DEPTH - 1)) ? '0 : buffer_write + 1'b1;
      end
      if (buffer_pop) begin
        buffer_read <= read_next;
      end
      buffer_count <= advance ? count_popped : count_kept;
    end
  end

  // Count the window in the stage and a pending second beat as written
  logic [CW:0] committed;

  assign committed = {1'b0, buffer_count} + (CW+1)'(win_valid) + (CW+1)'(pending);
  assign space_one = committed <= (CW+1)'(DEPTH - 1);
  assign space_two = committed <= (CW+1)'(DEPTH - 2);

  // ------------------------------------------------------------------
  // Write port register
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      wr_valid <= 1'b0;
    end else if (advance) begin
      wr_valid <= head_ready;
    end
  end

  logic [255:0] head_data;
  logic [42:0]  head_addr;
  logic [4:0]   head_first;
  logic [4:0]   head_final;
  logic         head_empty;
  logic         head_last;

  always_comb begin
    head_data  = '0;
    head_addr  = '0;
    head_first = '0;
    head_final = '0;
    head_empty = 1'b0;
    head_last  = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (buffer_read == PW'(i)) begin
        head_data  = buffer_data[i];
        head_addr  = buffer_addr[i];
        head_first = buffer_first[i];
        head_final = buffer_final[i];
        head_empty = buffer_empty[i];
        head_last  = buffer_last[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      wr_addr  <= head_addr;
      wr_data  <= head_data;
      wr_first <= head_first;
      wr_final <= head_final;
      wr_empty <= head_empty;
      wr_last  <= head_last;
    end
  end

endmodule
