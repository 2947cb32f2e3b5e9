// =====================================================================
// sge_read_response.sv
// Fabric response port and response FIFO crossing
// =====================================================================

module sge_read_response
  import sge_pkg::*;
(
  // mesh_clk side
  input  logic         mesh_clk,
  input  logic         mesh_rst_n,
  input  logic         mesh_port_rst_n,
  input  logic         mesh_fab_rst_n,
  input  logic         fr_rsp_valid,
  output logic         fr_rsp_ready,
  input  logic [255:0] fr_rsp_data,
  input  logic         fr_rsp_fault,
  input  logic         draining,
  output logic         rsp_taken,

  // eng_clk side
  input  logic         eng_clk,
  input  logic         eng_fab_rst_n,
  output logic         rd_rsp_valid,
  output logic [255:0] rd_rsp_data,
  output logic         rd_rsp_fault,
  input  logic         rd_rsp_pop
);

  localparam int DEPTH   = RSP_ENTRIES;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int PTR_W   = INDEX_W + 1;

  logic               ready_out_of_reset;
  logic               input_drop;
  logic [255:0]       input_data;
  logic               input_fault;
  logic               write_enable;
  logic [INDEX_W-1:0] write_address;
  logic [PTR_W-1:0]   write_gray;
  logic               fault_bit [DEPTH];

  logic               eng_open;
  logic [PTR_W-1:0]   write_gray_eng;
  logic [INDEX_W-1:0] read_address;
  logic [PTR_W-1:0]   read_gray;
  logic               read_enable;
  logic [255:0]       read_data;

  // ==================================================================
  // mesh_clk side
  // ==================================================================

  // Port: ready whenever mesh_clk is out of reset
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      ready_out_of_reset <= 1'b0;
      rsp_taken          <= 1'b0;
      input_drop         <= 1'b0;
    end else begin
      ready_out_of_reset <= 1'b1;
      rsp_taken          <= fr_rsp_valid & fr_rsp_ready;
      input_drop         <= draining;
    end
  end

  assign fr_rsp_ready = ready_out_of_reset & mesh_port_rst_n;

  always_ff @(posedge mesh_clk) begin
    if (fr_rsp_valid && fr_rsp_ready) begin
      input_data  <= fr_rsp_data;
      input_fault <= fr_rsp_fault;
    end
  end

  // Responses to reads issued before a flush are dropped here
  assign write_enable = rsp_taken & ~input_drop & mesh_fab_rst_n;

  sge_gray_pointer #(.WIDTH(PTR_W)) u_write_ptr (
    .clk     (mesh_clk),
    .rst_n   (mesh_fab_rst_n),
    .advance (write_enable),
    .address (write_address),
    .gray    (write_gray)
  );

  always_ff @(posedge mesh_clk) begin
    if (write_enable) begin
      fault_bit[write_address] <= input_fault;
    end
  end

  // ------------------------------------------------------------------
  // Data macros
  // ------------------------------------------------------------------
  for (genvar slice = 0; slice < 4; slice++) begin : g_data
    sge_rsp_regfile u_data (
      .write_clk    (mesh_clk),
      .write_enable (write_enable),
      .write_addr   (write_address),
      .write_data   (input_data[64*slice +: 64]),
      .read_clk     (eng_clk),
      .read_enable  (read_enable),
      .read_addr    (read_address),
      .read_data    (read_data[64*slice +: 64])
    );
  end

  // ==================================================================
  // eng_clk side
  // ==================================================================
  sge_gray_settle u_eng_settle (
    .clk   (eng_clk),
    .rst_n (eng_fab_rst_n),
    .open  (eng_open)
  );

  sge_sync_bit #(.WIDTH(PTR_W)) u_write_ptr_sync (
    .clk (eng_clk),
    .d   (write_gray),
    .q   (write_gray_eng)
  );

  // The macro output holds the beat read last until the next read, so
  // it is the head itself. A read is issued when the head is empty or
  // popped in this cycle, which keeps pace with one pop a cycle.
  assign read_enable = eng_open & (write_gray_eng != read_gray) & (~rd_rsp_valid | rd_rsp_pop);

  sge_gray_pointer #(.WIDTH(PTR_W)) u_read_ptr (
    .clk     (eng_clk),
    .rst_n   (eng_fab_rst_n),
    .advance (read_enable),
    .address (read_address),
    .gray    (read_gray)
  );

  always_ff @(posedge eng_clk) begin
    if (!eng_fab_rst_n) begin
      rd_rsp_valid <= 1'b0;
    end else begin
      rd_rsp_valid <= read_enable | (rd_rsp_valid & ~rd_rsp_pop);
    end
  end

  always_ff @(posedge eng_clk) begin
    if (read_enable) begin
      rd_rsp_fault <= fault_bit[read_address];
    end
  end

  assign rd_rsp_data = read_data;

endmodule
