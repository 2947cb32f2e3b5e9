// =====================================================================
// sge_engine_packer.sv
// Landing buffer, source packer, gather buffer and window
// =====================================================================

module sge_engine_packer
  import sge_pkg::*;
#(
  parameter int DEPTH = STAGE_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  // Read beats from the partition port
  input  logic         rdb_valid,
  input  logic [255:0] rdb_data,
  input  logic         rdb_fault,
  output logic         rdb_credit,

  // Landing head and beat commands from job control
  output logic         head_valid,
  output logic         head_fault,
  output logic         cmd_ready,
  input  logic         cmd_valid,
  input  logic         cmd_pop,
  input  logic         cmd_keep,
  input  logic [4:0]   cmd_first_lane,
  input  logic [4:0]   cmd_last_lane,
  input  logic         cmd_end,
  input  logic [1:0]   cmd_kind,

  // Window to the fold and both realigners
  input  logic         win_ok,
  input  logic         win_last_ok,
  output logic         win_valid,
  output logic [127:0] win_data,
  output logic [4:0]   win_count,
  output logic         win_first,
  output logic         win_last,
  output logic [1:0]   win_kind
);

  localparam int LCW = $clog2(LANDING_DEPTH + 1);
  localparam int LPW = $clog2(LANDING_DEPTH);
  localparam int GCW = $clog2(DEPTH + 1);
  localparam int GPW = $clog2(DEPTH);

  // ------------------------------------------------------------------
  // Port register
  // ------------------------------------------------------------------
  logic         in_valid;
  logic [255:0] in_data;
  logic         in_fault;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rdb_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data  <= rdb_data;
    in_fault <= rdb_fault;
  end

  // ------------------------------------------------------------------
  // Landing buffer
  // ------------------------------------------------------------------
  // The port register bypasses an empty buffer, so a beat can be taken
  // in the cycle after it arrives and its credit leaves one cycle later.
  logic [255:0] landing_data  [LANDING_DEPTH];
  logic         landing_fault [LANDING_DEPTH];
  logic [LCW-1:0] landing_count;
  logic [LPW-1:0] landing_write;
  logic [LPW-1:0] landing_read;
  logic         landing_empty;
  logic         pop;
  logic         bypass;
  logic         landing_push;
  logic         landing_pop;
  logic [255:0] head_data;

  assign landing_empty = (landing_count == '0);
  assign pop           = cmd_valid & cmd_pop;
  assign bypass        = landing_empty & pop;
  assign landing_push  = in_valid & ~bypass;
  assign landing_pop   = pop & ~landing_empty;

  logic [255:0] landing_head_data;
  logic         landing_head_fault;

  always_comb begin
    landing_head_data  = '0;
    landing_head_fault = 1'b0;
    for (int i = 0; i < LANDING_DEPTH; i++) begin
      if (landing_read == LPW'(i)) begin
        landing_head_data  = landing_data[i];
        landing_head_fault = landing_fault[i];
      end
    end
  end

  assign head_valid = ~landing_empty | in_valid;
  assign head_fault = landing_empty ? in_fault : landing_head_fault;
  assign head_data  = landing_empty ? in_data : landing_head_data;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      landing_count <= '0;
      landing_write <= '0;
      landing_read  <= '0;
    end else begin
      if (landing_push) begin
        landing_write <= (landing_write == LPW'(LANDING_DEPTH - 1)) ? '0 : landing_write + 1'b1;
      end
      if (landing_pop) begin
        landing_read <= (landing_read == LPW'(LANDING_DEPTH - 1)) ? '0 : landing_read + 1'b1;
      end
      landing_count <= landing_count + LCW'(landing_push) - LCW'(landing_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANDING_DEPTH; i++) begin
      if (landing_push && landing_write == LPW'(i)) begin
        landing_data[i]  <= in_data;
        landing_fault[i] <= in_fault;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      rdb_credit <= 1'b0;
    end else begin
      rdb_credit <= pop;
    end
  end

  // ------------------------------------------------------------------
  // Pack command
  // ------------------------------------------------------------------
  logic         gather_full_soon;
  logic         gather_pop;
  logic [GCW-1:0] gather_count;
  logic         pack_push;
  logic [4:0]   dense_pos;
  logic         end_pending;
  logic [1:0]   end_pending_kind;
  logic [5:0]   beat_count;
  logic [5:0]   beat_end;
  logic         split;

  // The rotate stage holds its entry while the gather buffer is full, so
  // a command is refused only when that stage may be holding.
  logic         gather_full;
  logic         pack_hold;

  assign gather_full      = (gather_count == GCW'(DEPTH));
  assign gather_full_soon = pack_push & gather_full;
  assign pack_hold        = gather_full_soon & ~gather_pop;
  assign cmd_ready        = ~end_pending & ~gather_full_soon;

  assign beat_count = {1'b0, cmd_last_lane} - {1'b0, cmd_first_lane} + 6'd1;
  assign beat_end   = {1'b0, dense_pos} + beat_count;
  assign split      = cmd_keep & cmd_end & (beat_end > 6'd32);

  // ------------------------------------------------------------------
  // Rotate and merge stage
  // ------------------------------------------------------------------
  logic         pack_valid;
  logic         pack_merge;
  logic [255:0] pack_data;
  logic [4:0]   pack_rotate;
  logic [4:0]   pack_start;
  logic [5:0]   pack_end;
  logic         pack_full;
  logic         pack_last;
  logic [5:0]   pack_last_count;
  logic [1:0]   pack_kind;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pack_valid       <= 1'b0;
      pack_merge       <= 1'b0;
      pack_full        <= 1'b0;
      pack_last        <= 1'b0;
      pack_push        <= 1'b0;
      dense_pos        <= 5'd0;
      end_pending      <= 1'b0;
      end_pending_kind <= 2'd0;
    end else if (pack_hold) begin
      pack_valid <= 1'b1;
    end else if (end_pending) begin
      pack_valid <= ~gather_full_soon;
      pack_merge <= 1'b0;
      pack_full  <= 1'b0;
      pack_last  <= ~gather_full_soon;
      pack_push  <= ~gather_full_soon;
      if (!gather_full_soon) begin
        dense_pos   <= 5'd0;
        end_pending <= 1'b0;
      end
    end else begin
      pack_valid <= cmd_valid;
      pack_merge <= cmd_valid & cmd_pop & cmd_keep;
      pack_full  <= cmd_valid & cmd_pop & cmd_keep & (beat_end >= 6'd32);
      pack_last  <= cmd_valid & cmd_end & ~split;
      pack_push  <= cmd_valid & ((cmd_pop & cmd_keep & (beat_end >= 6'd32)) | cmd_end);
      if (cmd_valid) begin
        if (split) begin
          dense_pos        <= beat_end[4:0];
          end_pending      <= 1'b1;
          end_pending_kind <= cmd_kind;
        end else if (cmd_end) begin
          dense_pos <= 5'd0;
        end else if (cmd_pop && cmd_keep) begin
          dense_pos <= beat_end[4:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pack_hold) begin
      pack_start <= pack_start;
    end else if (end_pending) begin
      pack_start      <= dense_pos;
      pack_end        <= {1'b0, dense_pos};
      pack_last_count <= {1'b0, dense_pos};
      pack_kind       <= end_pending_kind;
    end else begin
      pack_data       <= head_data;
      pack_rotate     <= dense_pos - cmd_first_lane;
      pack_start      <= dense_pos;
      pack_end        <= beat_end;
      pack_last_count <= (cmd_pop & cmd_keep) ? beat_end : {1'b0, dense_pos};
      pack_kind       <= cmd_kind;
    end
  end

  // Byte j of the raw beat lands on dense position j + rotate
  logic [255:0] rotate_stage [6];
  logic [255:0] rotated;
  logic [31:0]  merge_lanes;
  logic [255:0] merged;
  logic [255:0] current;

  always_comb begin
    rotate_stage[0] = pack_data;
    for (int s = 0; s < 5; s++) begin
      if (pack_rotate[s]) begin
        rotate_stage[s+1] = (rotate_stage[s] << (8 << s)) | (rotate_stage[s] >> (256 - (8 << s)));
      end else begin
        rotate_stage[s+1] = rotate_stage[s];
      end
    end
  end

  assign rotated = rotate_stage[5];

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      merge_lanes[p] = pack_merge && (5'(p) >= pack_start) && (6'(p) < pack_end);
      merged[8*p +: 8] = merge_lanes[p] ? rotated[8*p +: 8] : current[8*p +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (pack_valid && !pack_hold) begin
      current <= pack_full ? rotated : merged;
    end
  end

  // ------------------------------------------------------------------
  // Gather buffer
  // ------------------------------------------------------------------
  logic [255:0] gather_data  [DEPTH];
  logic [5:0]   gather_bytes [DEPTH];
  logic         gather_last  [DEPTH];
  logic [1:0]   gather_kind  [DEPTH];
  logic [GPW-1:0] gather_write;
  logic [GPW-1:0] gather_read;
  logic         gather_push;

  assign gather_push = pack_valid & (pack_full | pack_last) & ~pack_hold;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (gather_push && gather_write == GPW'(i)) begin
        gather_data[i]  <= merged;
        gather_bytes[i] <= pack_full ? 6'd32 : pack_last_count;
        gather_last[i]  <= pack_last;
        gather_kind[i]  <= pack_kind;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      gather_count <= '0;
      gather_write <= '0;
      gather_read  <= '0;
    end else begin
      if (gather_push) begin
        gather_write <= (gather_write == GPW'(DEPTH - 1)) ? '0 : gather_write + 1'b1;
      end
      if (gather_pop) begin
        gather_read <= (gather_read == GPW'(DEPTH - 1)) ? '0 : gather_read + 1'b1;
      end
      gather_count <= gather_count + GCW'(gather_push) - GCW'(gather_pop);
    end
  end

  // ------------------------------------------------------------------
  // Window select
  // ------------------------------------------------------------------
  logic         upper_half;
  logic         job_first;
  logic [5:0]   head_bytes;
  logic         head_short;
  logic         window_last;
  logic [4:0]   window_count;
  logic [127:0] window_half;
  logic         issue;

  logic [255:0] head_entry;
  logic         head_last;
  logic [1:0]   head_kind;

  always_comb begin
    head_entry = '0;
    head_bytes = '0;
    head_last  = 1'b0;
    head_kind  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (gather_read == GPW'(i)) begin
        head_entry = gather_data[i];
        head_bytes = gather_bytes[i];
        head_last  = gather_last[i];
        head_kind  = gather_kind[i];
      end
    end
  end

  assign head_short   = (head_bytes <= 6'd16);
  assign window_last  = head_last & (upper_half | head_short);
  assign window_count = upper_half ? 5'(head_bytes - 6'd16) : (head_short ? head_bytes[4:0] : 5'd16);
  assign window_half  = upper_half ? head_entry[255:128] : head_entry[127:0];

  // A last window is followed by one idle cycle for the realigners' second beat
  assign issue = (gather_count != '0) && !(win_valid && win_last) && win_ok &&
                 (!window_last || win_last_ok);
  assign gather_pop = issue & (upper_half | head_short);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      win_valid  <= 1'b0;
      win_last   <= 1'b0;
      upper_half <= 1'b0;
      job_first  <= 1'b1;
    end else begin
      win_valid <= issue;
      win_last  <= issue & window_last;
      if (issue) begin
        upper_half <= ~(upper_half | head_short);
        job_first  <= window_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      for (int j = 0; j < 16; j++) begin
        win_data[8*j +: 8] <= (5'(j) < window_count) ? window_half[8*j +: 8] : 8'd0;
      end
      win_count <= window_count;
      win_first <= job_first;
      win_kind  <= head_kind;
    end
  end

endmodule
