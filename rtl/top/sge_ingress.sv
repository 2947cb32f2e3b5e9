// =====================================================================
// sge_ingress.sv
// Descriptor port, job numbering and engine assignment
// =====================================================================

module sge_ingress
  import sge_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Block port
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [255:0] desc_data,

  // Engines that may take new jobs
  input  logic [7:0]   enable,

  // Fence numbering
  input  logic [7:0]   next_seq,
  input  logic         seq_full,
  output logic         seq_take,

  // Completions, for the load of each engine
  input  logic         retire_valid,
  input  logic [2:0]   retire_engine,

  // Enqueue
  output logic         enq_valid,
  output logic [2:0]   enq_engine,
  output logic [255:0] enq_word,
  input  logic         enq_ready,
  output logic         job_accepted
);

  // ------------------------------------------------------------------
  // Two-entry input buffer with a registered ready
  // ------------------------------------------------------------------
  logic [255:0] entry [2];
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   count;
  logic         push;
  logic         pop;
  logic [1:0]   count_next;

  logic         job_open;
  logic         job_open_next;

  assign push          = desc_valid & desc_ready;
  assign count_next    = count + 2'(push) - 2'(pop);
  assign job_open_next = push ? !desc_data[169] : job_open;

  // A new job is not taken while no engine is enabled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      desc_ready <= 1'b0;
      job_open   <= 1'b0;
    end else begin
      count      <= count_next;
      job_open   <= job_open_next;
      desc_ready <= count_next != 2'd2 && (job_open_next || enable != 8'd0);
      if (push) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_slot] <= desc_data;
    end
  end

  // ------------------------------------------------------------------
  // Load of each engine and the least-loaded choice
  // ------------------------------------------------------------------
  logic [8:0] load [ENGINES];
  logic [2:0] best_engine;
  logic       best_found;
  logic [2:0] pick;
  logic       pick_found;
  logic [8:0] pick_load;

  always_comb begin
    pick       = '0;
    pick_found = 1'b0;
    pick_load  = '1;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (enable[engine] && (!pick_found || load[engine] < pick_load)) begin
        pick       = 3'(engine);
        pick_found = 1'b1;
        pick_load  = load[engine];
      end
    end
  end

  // The choice is a cycle old, which only shifts the balance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_engine <= '0;
      best_found  <= 1'b0;
    end else begin
      best_engine <= pick;
      best_found  <= pick_found;
    end
  end

  // ------------------------------------------------------------------
  // Enqueue of the head entry
  // ------------------------------------------------------------------
  logic [255:0] head;
  logic         head_first;
  logic [2:0]   job_engine;
  logic [7:0]   job_seq;
  logic         can_start;

  assign head       = entry[read_slot];
  assign head_first = head[168];
  assign can_start  = best_found && !seq_full;

  assign enq_valid  = count != 2'd0 && (!head_first || can_start);
  assign enq_engine = head_first ? best_engine : job_engine;

  always_comb begin
    enq_word          = head;
    enq_word[179:172] = head_first ? next_seq : job_seq;
  end

  assign pop          = enq_valid & enq_ready;
  assign seq_take     = pop & head_first;
  assign job_accepted = seq_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_engine <= '0;
      job_seq    <= '0;
    end else if (seq_take) begin
      job_engine <= best_engine;
      job_seq    <= next_seq;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (!rst_n) begin
        load[engine] <= '0;
      end else begin
        load[engine] <= load[engine]
                      + 9'(seq_take && best_engine == 3'(engine))
                      - 9'(retire_valid && retire_engine == 3'(engine));
      end
    end
  end

endmodule
