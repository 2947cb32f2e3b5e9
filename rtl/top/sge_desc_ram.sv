// =====================================================================
// sge_desc_ram.sv
// Descriptor queue bank, one 64x256 SRAM
// =====================================================================

module sge_desc_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   row,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_64x256 u_sram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
