// =====================================================================
// sge_ctx_ram.sv
// Fault store, one 256x128 SRAM indexed by tag
// =====================================================================

module sge_ctx_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   tag,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_sram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (tag),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
