// =====================================================================
// sge_write_fifo.sv
// Write FIFO crossing and fabric write port
// =====================================================================

module sge_write_fifo
  import sge_pkg::*;
(
  // eng_clk side
  input  logic         eng_clk,
  input  logic         eng_fab_rst_n,
  input  logic         in_valid,
  input  logic [313:0] in_beat,
  output logic         in_ready,

  // mesh_clk side
  input  logic         mesh_clk,
  input  logic         mesh_rst_n,
  input  logic         mesh_port_rst_n,
  input  logic         mesh_fab_rst_n,
  output logic         port_valid,
  input  logic         port_ready,
  output logic [42:0]  port_addr,
  output logic [255:0] port_data,
  output logic [31:0]  port_strb,
  output logic         mark_sent,
  output logic [2:0]   mark_engine
);

  localparam int DEPTH   = WR_ENTRIES;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int PTR_W   = INDEX_W + 1;

  // Side word: start, engine, last, empty, final lane, first lane
  localparam int SIDE_W = 16;

  logic [SIDE_W-1:0]  side_entry [DEPTH];

  logic               accept;
  logic               stage_valid;
  logic [313:0]       stage_beat;
  logic [2:0]         in_engine;
  logic               in_start;
  logic [ENGINES-1:0] job_start;
  logic               push;
  logic               full;
  logic               start_room;
  logic               data_room;
  logic [INDEX_W-1:0] write_address;
  logic [PTR_W-1:0]   write_gray;
  logic [PTR_W-1:0]   read_gray_eng;
  logic [PTR_W-1:0]   write_binary;
  logic [PTR_W-1:0]   read_binary_eng;
  logic [PTR_W-1:0]   used_next;

  logic               mesh_open;
  logic [PTR_W-1:0]   write_gray_mesh;
  logic [INDEX_W-1:0] read_address;
  logic [PTR_W-1:0]   read_gray;
  logic               read_enable;
  logic [255:0]       read_data;
  logic               pending;
  logic [SIDE_W-1:0]  pending_side;
  logic [31:0]        pending_strb;
  logic [42:0]        pending_addr;
  logic               load_port;
  logic               load_beat;
  logic               take;
  logic               taken;
  logic               port_full;
  logic               port_mark;
  logic [2:0]         port_engine;
  logic [42:0]        port_addr_copy;

  // ==================================================================
  // eng_clk side
  // ==================================================================
  sge_sync_bit #(.WIDTH(PTR_W)) u_read_ptr_sync (
    .clk (eng_clk),
    .d   (read_gray),
    .q   (read_gray_eng)
  );

  // No settle on this side: the merge inputs stay closed after a flush
  // until the far pointer copies show their reset values.
  assign full     = write_gray == {~read_gray_eng[PTR_W-1:PTR_W-2], read_gray_eng[PTR_W-3:0]};
  assign in_ready = data_room & start_room;
  assign accept   = in_valid & in_ready;

  // ------------------------------------------------------------------
  // Input stage
  // ------------------------------------------------------------------
  // A beat taken from the merge chain waits one cycle in a register by
  // the macros and is then written without a ready, so that the merge
  // column and the FIFO need not stand together. The stage loads in
  // every cycle and carries no enable.
  always_ff @(posedge eng_clk) begin
    if (!eng_fab_rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= accept;
    end
  end

  always_ff @(posedge eng_clk) begin
    stage_beat <= in_beat;
  end

  assign push = stage_valid;

  // Room in the next cycle for one more beat, counting the beat in the
  // stage and the one taken now. The read pointer only moves on, so the
  // room is never overstated, and the ready leaves a register, which
  // keeps the pointer compare off the merge column's wide select.
  sge_gray_decode #(.WIDTH(PTR_W)) u_write_decode (
    .gray   (write_gray),
    .binary (write_binary)
  );

  sge_gray_decode #(.WIDTH(PTR_W)) u_read_decode (
    .gray   (read_gray_eng),
    .binary (read_binary_eng)
  );

  assign used_next = write_binary + PTR_W'(push) + PTR_W'(accept) - read_binary_eng;

  always_ff @(posedge eng_clk) begin
    if (!eng_fab_rst_n) begin
      data_room <= 1'b0;
    end else begin
      data_room <= used_next < PTR_W'(DEPTH);
    end
  end

  // Checked from the first reset on, since the state is arbitrary before it
  logic reset_seen = 1'b0;

  always_ff @(posedge eng_clk) begin
    if (!eng_fab_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge eng_clk) begin
    if (eng_fab_rst_n && reset_seen) begin
      assert (!(push && full))
        else $error("write FIFO took a beat while full");
    end
  end

  sge_gray_pointer #(.WIDTH(PTR_W)) u_write_ptr (
    .clk     (eng_clk),
    .rst_n   (eng_fab_rst_n),
    .advance (push),
    .address (write_address),
    .gray    (write_gray)
  );

  // ------------------------------------------------------------------
  // Job starts
  // ------------------------------------------------------------------
  // A beat starts a job when its engine's previous beat on this port
  // carried the mark, or when none passed since the flush.
  assign in_engine = stage_beat[313:311];
  assign in_start  = job_start[in_engine];

  always_ff @(posedge eng_clk) begin
    if (!eng_fab_rst_n) begin
      job_start <= '1;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (push && in_engine == 3'(engine)) begin
          job_start[engine] <= stage_beat[310];
        end
      end
    end
  end

  always_ff @(posedge eng_clk) begin
    if (push) begin
      side_entry[write_address] <= {in_start, stage_beat[313:311], stage_beat[310:299]};
    end
  end

  // ------------------------------------------------------------------
  // Data macros
  // ------------------------------------------------------------------
  for (genvar slice = 0; slice < 4; slice++) begin : g_data
    sge_wr_regfile u_data (
      .write_clk    (eng_clk),
      .write_enable (push),
      .write_addr   (write_address),
      .write_data   (stage_beat[64*slice +: 64]),
      .read_clk     (mesh_clk),
      .read_enable  (read_enable),
      .read_addr    (read_address),
      .read_data    (read_data[64*slice +: 64])
    );
  end

  // ------------------------------------------------------------------
  // Start addresses
  // ------------------------------------------------------------------
  sge_write_address #(.ENGINES(ENGINES)) u_address (
    .eng_clk        (eng_clk),
    .eng_fab_rst_n  (eng_fab_rst_n),
    .start_push     (push & in_start),
    .start_ahead    (accept),
    .start_addr     (stage_beat[298:256]),
    .start_room     (start_room),
    .mesh_clk       (mesh_clk),
    .mesh_fab_rst_n (mesh_fab_rst_n),
    .take           (take),
    .take_start     (pending_side[15]),
    .take_engine    (pending_side[14:12]),
    .take_addr      (pending_addr),
    .port_engine    (port_engine),
    .port_addr      (port_addr_copy)
  );

  // ==================================================================
  // mesh_clk side
  // ==================================================================
  sge_gray_settle u_mesh_settle (
    .clk   (mesh_clk),
    .rst_n (mesh_fab_rst_n),
    .open  (mesh_open)
  );

  sge_sync_bit #(.WIDTH(PTR_W)) u_write_ptr_sync (
    .clk (mesh_clk),
    .d   (write_gray),
    .q   (write_gray_mesh)
  );

  // The macro output holds the beat read last until the next read, so
  // it serves as the stage in front of the port register. A read is
  // issued when that stage is free or moves to the port in this cycle.
  assign taken       = port_valid & port_ready;
  assign load_port   = ~port_full | port_ready;
  assign load_beat   = load_port & pending;
  assign take        = load_beat & mesh_fab_rst_n;
  assign read_enable = mesh_open & (write_gray_mesh != read_gray) & (~pending | load_port);

  sge_gray_pointer #(.WIDTH(PTR_W)) u_read_ptr (
    .clk     (mesh_clk),
    .rst_n   (mesh_fab_rst_n),
    .advance (read_enable),
    .address (read_address),
    .gray    (read_gray)
  );

  always_ff @(posedge mesh_clk) begin
    if (!mesh_fab_rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= read_enable | (pending & ~load_port);
    end
  end

  always_ff @(posedge mesh_clk) begin
    if (read_enable) begin
      pending_side <= side_entry[read_address];
    end
  end

  // ------------------------------------------------------------------
  // Strobes
  // ------------------------------------------------------------------
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      pending_strb[lane] = ~pending_side[10]
                         & (5'(lane) >= pending_side[4:0])
                         & (5'(lane) <= pending_side[9:5]);
    end
  end

  // ------------------------------------------------------------------
  // Port register
  // ------------------------------------------------------------------
  // Only the mesh reset clears the valid bit: a beat already offered
  // stays until it is taken, even through a flush. The valid leaves its
  // register without a gate and falls at the first edge in reset.
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n || !mesh_port_rst_n) begin
      port_full <= 1'b0;
    end else if (load_port) begin
      port_full <= take;
    end
  end

  // The word registers load without the flush term, because a beat
  // loaded during a flush leaves port_full low and is never offered.
  // The address has a second copy for the counters, so that the copy at
  // the pins carries no adder.
  always_ff @(posedge mesh_clk) begin
    if (load_beat) begin
      port_data      <= read_data;
      port_addr      <= pending_addr;
      port_addr_copy <= pending_addr;
      port_strb      <= pending_strb;
      port_engine    <= pending_side[14:12];
    end
  end

  assign port_valid = port_full;

  // A beat kept through a flush loses its mark, because its job is gone
  always_ff @(posedge mesh_clk) begin
    if (!mesh_fab_rst_n) begin
      port_mark <= 1'b0;
    end else if (load_port) begin
      port_mark <= take & pending_side[11];
    end
  end

  // ------------------------------------------------------------------
  // Marks that left the port
  // ------------------------------------------------------------------
  always_ff @(posedge mesh_clk) begin
    if (!mesh_fab_rst_n) begin
      mark_sent   <= 1'b0;
      mark_engine <= '0;
    end else begin
      mark_sent   <= taken & port_mark;
      mark_engine <= port_engine;
    end
  end

endmodule
