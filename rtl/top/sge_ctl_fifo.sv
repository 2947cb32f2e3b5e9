// =====================================================================
// sge_ctl_fifo.sv
// Flop FIFO with a registered head
// =====================================================================

module sge_ctl_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data,
  output logic                     full
);

  localparam int PW = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    read_ptr;
  logic [PW:0]      array_count;
  logic             refill;
  logic             from_array;
  logic             bypass;
  logic             advance;

  // Every push is written into the array, so the write enable does not
  // wait for the pop. The head refills from the array, or straight from
  // the input when the array is empty, which then skips the new entry.
  assign refill     = !head_valid || pop;
  assign from_array = refill && (array_count != '0);
  assign bypass     = refill && (array_count == '0) && push;
  assign advance    = from_array || bypass;
  assign full        = (array_count == DEPTH[PW:0]);

  // Array
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_ptr] <= push_data;
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      array_count <= '0;
      head_valid  <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (advance) begin
        read_ptr <= read_ptr + 1'b1;
      end
      array_count <= array_count + {{PW{1'b0}}, push} - {{PW{1'b0}}, advance};
      if (refill) begin
        head_valid <= from_array || bypass;
      end
    end
  end

  // Head
  always_ff @(posedge clk) begin
    if (from_array) begin
      head_data <= entries[read_ptr];
    end else if (bypass) begin
      head_data <= push_data;
    end
  end

endmodule
