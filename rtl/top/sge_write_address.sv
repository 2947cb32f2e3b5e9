// =====================================================================
// sge_write_address.sv
// Job start addresses and per-engine beat address counters
// =====================================================================

module sge_write_address #(
  parameter int ENGINES = 8,
  parameter int ENTRIES = 16
) (
  // eng_clk side
  input  logic        eng_clk,
  input  logic        eng_fab_rst_n,
  input  logic        start_push,
  input  logic        start_ahead,
  input  logic [42:0] start_addr,
  output logic        start_room,

  // mesh_clk side
  input  logic        mesh_clk,
  input  logic        mesh_fab_rst_n,
  input  logic        take,
  input  logic        take_start,
  input  logic [2:0]  take_engine,
  output logic [42:0] take_addr,
  input  logic [2:0]  port_engine,
  input  logic [42:0] port_addr
);

  localparam int INDEX_W = $clog2(ENTRIES);
  localparam int PTR_W   = INDEX_W + 1;

  logic [42:0]        entry [ENTRIES];
  logic [INDEX_W-1:0] write_address;
  logic [PTR_W-1:0]   write_gray;
  logic [PTR_W-1:0]   read_gray_eng;
  logic [PTR_W-1:0]   write_binary;
  logic [PTR_W-1:0]   read_binary_eng;
  logic [PTR_W-1:0]   used_next;

  logic [INDEX_W-1:0] read_address;
  logic [PTR_W-1:0]   read_gray;
  logic [42:0]        start_head;
  logic [42:0]        counter [ENGINES];
  logic               port_new;
  logic [42:0]        port_next;
  logic               follow_port;

  // ==================================================================
  // eng_clk side
  // ==================================================================
  sge_sync_bit #(.WIDTH(PTR_W)) u_read_ptr_sync (
    .clk (eng_clk),
    .d   (read_gray),
    .q   (read_gray_eng)
  );

  // Room for a start in the next cycle, from this cycle's push, the beat
  // taken into the write FIFO's input stage now, counted as a start, and
  // the read pointer seen now, so that the write FIFO's ready leaves a
  // register. The read pointer only moves on, so the room is never
  // overstated.
  sge_gray_decode #(.WIDTH(PTR_W)) u_write_decode (
    .gray   (write_gray),
    .binary (write_binary)
  );

  sge_gray_decode #(.WIDTH(PTR_W)) u_read_decode (
    .gray   (read_gray_eng),
    .binary (read_binary_eng)
  );

  assign used_next = write_binary + PTR_W'(start_push) + PTR_W'(start_ahead) - read_binary_eng;

  always_ff @(posedge eng_clk) begin
    if (!eng_fab_rst_n) begin
      start_room <= 1'b0;
    end else begin
      start_room <= used_next < PTR_W'(ENTRIES);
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
      assert (!(start_push && write_gray == {~read_gray_eng[PTR_W-1:PTR_W-2], read_gray_eng[PTR_W-3:0]}))
        else $error("start-address FIFO took a start while full");
    end
  end

  sge_gray_pointer #(.WIDTH(PTR_W)) u_write_ptr (
    .clk     (eng_clk),
    .rst_n   (eng_fab_rst_n),
    .advance (start_push),
    .address (write_address),
    .gray    (write_gray)
  );

  always_ff @(posedge eng_clk) begin
    if (start_push) begin
      entry[write_address] <= start_addr;
    end
  end

  // ==================================================================
  // mesh_clk side
  // ==================================================================
  // No write pointer crosses: an entry is written in the same eng_clk
  // cycle as its start beat enters the write FIFO, so the FIFO pointer
  // that releases the beat on the mesh side also covers the entry.
  sge_gray_pointer #(.WIDTH(PTR_W)) u_read_ptr (
    .clk     (mesh_clk),
    .rst_n   (mesh_fab_rst_n),
    .advance (take && take_start),
    .address (read_address),
    .gray    (read_gray)
  );

  // Beats of one job follow each other in address, so every beat after
  // the start takes the address after its engine's previous beat. Each
  // counter holds its engine's next address and is written a cycle after
  // the port register, from it, so that the late port ready selects only
  // the port register's own inputs and the adder stays off the select
  // path. A beat of the engine just loaded follows the port register
  // instead. The counters need no reset, because the first beat of every
  // engine after a flush is a start.
  always_ff @(posedge mesh_clk) begin
    if (!mesh_fab_rst_n) begin
      port_new <= 1'b0;
    end else begin
      port_new <= take;
    end
  end

  assign port_next = port_addr + 43'd1;

  always_ff @(posedge mesh_clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (port_new && port_engine == 3'(engine)) begin
        counter[engine] <= port_next;
      end
    end
  end

  assign follow_port = port_new & (port_engine == take_engine);
  assign start_head  = entry[read_address];

  always_comb begin
    if (take_start) begin
      take_addr = start_head;
    end else if (follow_port) begin
      take_addr = port_next;
    end else begin
      take_addr = counter[take_engine];
    end
  end

endmodule
