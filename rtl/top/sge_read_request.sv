// =====================================================================
// sge_read_request.sv
// Read request crossing and fabric request port
// =====================================================================

module sge_read_request (
  // eng_clk side
  input  logic        eng_clk,
  input  logic        eng_fab_rst_n,
  input  logic        rd_req_valid,
  output logic        rd_req_ready,
  input  logic [42:0] rd_req_addr,

  // mesh_clk side
  input  logic        mesh_clk,
  input  logic        mesh_rst_n,
  input  logic        mesh_port_rst_n,
  input  logic        mesh_fab_rst_n,
  output logic        fr_req_valid,
  input  logic        fr_req_ready,
  output logic [42:0] fr_req_addr,
  input  logic        rsp_taken,
  output logic        draining
);

  localparam int DEPTH    = 8;
  localparam int PTR_W    = 4;
  localparam int COUNT_W  = 9;

  logic [42:0]        entry [DEPTH];

  logic               eng_open;
  logic               push;
  logic               full;
  logic [PTR_W-2:0]   write_address;
  logic [PTR_W-1:0]   write_gray;
  logic [PTR_W-1:0]   read_gray_eng;

  logic               mesh_open;
  logic               pop;
  logic               empty;
  logic [PTR_W-2:0]   read_address;
  logic [PTR_W-1:0]   read_gray;
  logic [PTR_W-1:0]   write_gray_mesh;

  logic               request_full;
  logic               req_taken;
  logic [COUNT_W-1:0] outstanding;

  // ==================================================================
  // eng_clk side
  // ==================================================================
  sge_gray_settle u_eng_settle (
    .clk   (eng_clk),
    .rst_n (eng_fab_rst_n),
    .open  (eng_open)
  );

  sge_sync_bit #(.WIDTH(PTR_W)) u_read_ptr_sync (
    .clk (eng_clk),
    .d   (read_gray),
    .q   (read_gray_eng)
  );

  assign full         = write_gray == {~read_gray_eng[PTR_W-1:PTR_W-2], read_gray_eng[PTR_W-3:0]};
  assign rd_req_ready = eng_open & ~full;
  assign push         = rd_req_valid & rd_req_ready;

  sge_gray_pointer #(.WIDTH(PTR_W)) u_write_ptr (
    .clk     (eng_clk),
    .rst_n   (eng_fab_rst_n),
    .advance (push),
    .address (write_address),
    .gray    (write_gray)
  );

  // Entries
  always_ff @(posedge eng_clk) begin
    if (push) begin
      entry[write_address] <= rd_req_addr;
    end
  end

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

  assign empty = read_gray == write_gray_mesh;
  assign pop   = ~empty & mesh_open & ~draining & (~request_full | fr_req_ready);

  sge_gray_pointer #(.WIDTH(PTR_W)) u_read_ptr (
    .clk     (mesh_clk),
    .rst_n   (mesh_fab_rst_n),
    .advance (pop),
    .address (read_address),
    .gray    (read_gray)
  );

  // ------------------------------------------------------------------
  // Port register
  // ------------------------------------------------------------------
  // Only the mesh reset clears the valid bit, so a request already
  // offered stays offered through an eng_clk reset. Its response is then
  // dropped with the others that were outstanding. The valid leaves its
  // register without a gate and falls at the first edge in reset.
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n || !mesh_port_rst_n) begin
      request_full <= 1'b0;
    end else if (pop) begin
      request_full <= 1'b1;
    end else if (fr_req_ready) begin
      request_full <= 1'b0;
    end
  end

  assign fr_req_valid = request_full;

  always_ff @(posedge mesh_clk) begin
    if (pop) begin
      fr_req_addr <= entry[read_address];
    end
  end

  // ------------------------------------------------------------------
  // Outstanding reads and drain
  // ------------------------------------------------------------------
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      req_taken   <= 1'b0;
      outstanding <= '0;
    end else begin
      req_taken   <= fr_req_valid & fr_req_ready;
      outstanding <= outstanding + COUNT_W'(req_taken) - COUNT_W'(rsp_taken);
    end
  end

  // Requests stay closed after a flush until every read issued before it
  // has returned, because the response FIFO no longer expects them.
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      draining <= 1'b1;
    end else if (!mesh_fab_rst_n) begin
      draining <= 1'b1;
    end else if (outstanding == '0 && !req_taken && !rsp_taken && !request_full) begin
      draining <= 1'b0;
    end
  end

endmodule
