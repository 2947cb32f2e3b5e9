// =====================================================================
// sge_completion.sv
// Completion records from the engines to the completion port
// =====================================================================

module sge_completion
  import sge_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Engines
  input  logic [ENGINES-1:0]                eng_cpl_valid,
  input  logic [ENGINES-1:0][CPL_REC_W-1:0] eng_cpl_data,
  output logic [ENGINES-1:0]                eng_cpl_credit,

  // Retirement
  output logic                              retire_valid,
  output logic [7:0]                        retire_seq,
  output logic [2:0]                        retire_engine,

  // Block port
  output logic                              cpl_valid,
  input  logic                              cpl_ready,
  output logic [CPL_W-1:0]                  cpl_data
);

  localparam int OUT_DEPTH = 4;

  // ------------------------------------------------------------------
  // Per-engine buffers of CPL_CREDITS records
  // ------------------------------------------------------------------
  logic [CPL_REC_W-1:0] held_record [ENGINES][CPL_CREDITS];
  logic [1:0]           held_count  [ENGINES];
  logic                 held_write  [ENGINES];
  logic                 held_read   [ENGINES];
  logic [ENGINES-1:0]   held_any;
  logic                 take;
  logic [2:0]           take_engine;
  logic [2:0]           last_engine;
  logic                 out_room;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_any
    assign held_any[engine] = held_count[engine] != 2'd0;
  end

  always_comb begin
    take        = 1'b0;
    take_engine = '0;
    for (int step = ENGINES; step >= 1; step--) begin
      logic [2:0] candidate;
      candidate = last_engine + 3'(step);
      if (held_any[candidate]) begin
        take        = out_room;
        take_engine = candidate;
      end
    end
  end

  logic [CPL_REC_W-1:0] taken;
  assign taken = held_record[take_engine][held_read[take_engine]];

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (!rst_n) begin
        held_count[engine] <= '0;
        held_write[engine] <= 1'b0;
        held_read[engine]  <= 1'b0;
      end else begin
        logic leaves;
        leaves = take && take_engine == 3'(engine);
        held_count[engine] <= held_count[engine] + 2'(eng_cpl_valid[engine]) - 2'(leaves);
        if (eng_cpl_valid[engine]) begin
          held_write[engine] <= ~held_write[engine];
        end
        if (leaves) begin
          held_read[engine] <= ~held_read[engine];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (eng_cpl_valid[engine]) begin
        held_record[engine][held_write[engine]] <= eng_cpl_data[engine];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_engine    <= '0;
      eng_cpl_credit <= '0;
      retire_valid   <= 1'b0;
    end else begin
      if (take) begin
        last_engine <= take_engine;
      end
      eng_cpl_credit <= take ? ENGINES'(1) << take_engine : '0;
      retire_valid   <= take;
    end
  end

  always_ff @(posedge clk) begin
    retire_seq    <= taken[87:80];
    retire_engine <= take_engine;
  end

  // ------------------------------------------------------------------
  // Output FIFO and port register
  // ------------------------------------------------------------------
  logic [CPL_W-1:0] out_entry [OUT_DEPTH];
  logic [1:0]       out_write;
  logic [1:0]       out_read;
  logic [2:0]       out_count;
  logic             out_pop;

  assign out_room = out_count < 3'(OUT_DEPTH - 1);
  assign out_pop  = out_count != 3'd0 && (!cpl_valid || cpl_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write <= '0;
      out_read  <= '0;
      out_count <= '0;
      cpl_valid <= 1'b0;
    end else begin
      if (take) begin
        out_write <= out_write + 2'd1;
      end
      if (out_pop) begin
        out_read <= out_read + 2'd1;
      end
      out_count <= out_count + 3'(take) - 3'(out_pop);
      if (out_pop) begin
        cpl_valid <= 1'b1;
      end else if (cpl_ready) begin
        cpl_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_entry[out_write] <= taken[CPL_W-1:0];
    end
    if (out_pop) begin
      cpl_data <= out_entry[out_read];
    end
  end

endmodule
