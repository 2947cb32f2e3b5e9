// =====================================================================
// sge_engine_crc.sv
// CRC32C fold, length tracking and combine
// =====================================================================

module sge_engine_crc
  import sge_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  // Window from the packer
  input  logic         win_valid,
  input  logic [127:0] win_data,
  input  logic [4:0]   win_count,
  input  logic         win_first,
  input  logic         win_last,
  input  logic [1:0]   win_kind,

  // Saved residue of the job being finished
  input  logic [31:0]  fin_residue,

  // Finished job
  output logic         fin_valid,
  output logic [31:0]  fin_register,
  output logic [31:0]  fin_bytes,
  output logic [1:0]   fin_kind,
  output logic         last_ok
);

  localparam logic [31:0] X_ZERO_POWER = 32'h8000_0000;

  // ------------------------------------------------------------------
  // GF(2) maps in the reflected register form
  // ------------------------------------------------------------------
  // Every map is linear, so each output bit is the parity of a constant
  // mask of the inputs. The masks are found at elaboration by running the
  // bit-serial CRC on unit vectors.
  function automatic logic [31:0] shift_in(input logic [31:0] state,
                                           input logic [127:0] data,
                                           input int bits);
    logic [31:0] value;
    value = state;
    for (int i = 0; i < bits; i++) begin
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? CRC_POLY_REFLECTED : 32'd0);
    end
    return value;
  endfunction

  function automatic logic [31:0][159:0] fold_masks();
    logic [31:0][159:0] masks;
    logic [31:0]        column;
    for (int p = 0; p < 160; p++) begin
      if (p < 32) begin
        column = shift_in(32'd1 << p, 128'd0, 128);
      end else begin
        column = shift_in(32'd0, 128'd1 << (p - 32), 128);
      end
      for (int k = 0; k < 32; k++) begin
        masks[k][p] = column[k];
      end
    end
    return masks;
  endfunction

  // Bit k of a product stands for x^(62-k); bits 30:0 fold back onto 31:0
  function automatic logic [31:0][30:0] reduce_masks();
    logic [31:0][30:0] masks;
    logic [31:0]       power;
    power = CRC_POLY_REFLECTED;
    for (int degree = 32; degree < 63; degree++) begin
      for (int k = 0; k < 32; k++) begin
        masks[k][62-degree] = power[k];
      end
      power = shift_in(power, 128'd0, 1);
    end
    return masks;
  endfunction

  localparam logic [31:0][159:0] FOLD_MASK   = fold_masks();
  localparam logic [31:0][30:0]  REDUCE_MASK = reduce_masks();

  function automatic logic [31:0] fold_window(input logic [31:0] state,
                                              input logic [127:0] data);
    logic [31:0] value;
    for (int k = 0; k < 32; k++) begin
      value[k] = ^({data, state} & FOLD_MASK[k]);
    end
    return value;
  endfunction

  function automatic logic [31:0] times_x128(input logic [31:0] state);
    logic [31:0] value;
    for (int k = 0; k < 32; k++) begin
      value[k] = ^(state & FOLD_MASK[k][31:0]);
    end
    return value;
  endfunction

  function automatic logic [62:0] carryless_multiply(input logic [31:0] a,
                                                     input logic [31:0] b);
    logic [62:0] product;
    logic [31:0] terms;
    for (int k = 0; k < 63; k++) begin
      for (int i = 0; i < 32; i++) begin
        terms[i] = (k - i >= 0 && k - i < 32) ? (a[i] & b[(k-i) & 31]) : 1'b0;
      end
      product[k] = ^terms;
    end
    return product;
  endfunction

  function automatic logic [31:0] reduce_product(input logic [62:0] product);
    logic [31:0] value;
    for (int k = 0; k < 32; k++) begin
      value[k] = product[31+k] ^ (^(product[30:0] & REDUCE_MASK[k]));
    end
    return value;
  endfunction

  // x^(-8(16-n)) mod P undoes the zero bytes that pad a final window of n bytes
  function automatic logic [31:0] partial_constant(input logic [4:0] count);
    logic [31:0] value;
    case (count)
      5'd0:    value = 32'hA268_B79E;
      5'd1:    value = 32'h3E72_2B87;
      5'd2:    value = 32'h5602_2DB8;
      5'd3:    value = 32'h389A_282B;
      5'd4:    value = 32'hB90C_BFCD;
      5'd5:    value = 32'h7C1C_66A8;
      5'd6:    value = 32'h28EE_F10F;
      5'd7:    value = 32'h5E3B_D2D5;
      5'd8:    value = 32'hE67C_CE65;
      5'd9:    value = 32'h54D1_FBB0;
      5'd10:   value = 32'hB241_A332;
      5'd11:   value = 32'hD16A_78E5;
      5'd12:   value = 32'hD610_D67E;
      5'd13:   value = 32'hDD36_FBFC;
      5'd14:   value = 32'hBEF0_965E;
      5'd15:   value = 32'hFDE3_9562;
      default: value = X_ZERO_POWER;
    endcase
    return value;
  endfunction

  // ------------------------------------------------------------------
  // Fold
  // ------------------------------------------------------------------
  logic [31:0] state;
  logic [31:0] length_power;
  logic [31:0] consumed;
  logic [31:0] state_in;
  logic [31:0] power_in;
  logic [31:0] consumed_in;

  assign state_in    = win_first ? 32'd0 : state;
  assign power_in    = win_first ? X_ZERO_POWER : length_power;
  assign consumed_in = win_first ? 32'd0 : consumed;

  always_ff @(posedge clk) begin
    if (win_valid) begin
      state        <= fold_window(state_in, win_data);
      length_power <= times_x128(power_in);
      consumed     <= consumed_in + {27'd0, win_count};
    end
  end

  // ------------------------------------------------------------------
  // Finish sequence
  // ------------------------------------------------------------------
  // Step 0 multiplies the residue by x^(8L) and adds the fold, step 1
  // corrects the padded final window. Each step takes the two cycles of
  // the multiplier.
  logic        step0_issue;
  logic        step1_issue;
  logic        step0_reduce;
  logic        step1_reduce;
  logic [4:0]  final_count;
  logic [1:0]  final_kind;
  logic [31:0] final_bytes;
  logic [1:0]  block_count;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      step0_issue  <= 1'b0;
      step0_reduce <= 1'b0;
      step1_issue  <= 1'b0;
      step1_reduce <= 1'b0;
      fin_valid    <= 1'b0;
      block_count  <= 2'd0;
    end else begin
      step0_issue  <= win_valid & win_last;
      step0_reduce <= step0_issue;
      step1_issue  <= step0_reduce;
      step1_reduce <= step1_issue;
      fin_valid    <= step1_reduce;
      if (win_valid && win_last) begin
        block_count <= 2'd3;
      end else if (block_count != 2'd0) begin
        block_count <= block_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid && win_last) begin
      final_count <= win_count;
      final_kind  <= win_kind;
      final_bytes <= consumed_in + {27'd0, win_count};
    end
  end

  // A new last window may enter once the multiplier is free for it
  assign last_ok = (block_count == 2'd0) && !(win_valid && win_last);

  // ------------------------------------------------------------------
  // Multiplier
  // ------------------------------------------------------------------
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [62:0] product;
  logic [31:0] addend;
  logic [31:0] combined;

  assign operand_a = step0_issue ? fin_residue : combined;
  assign operand_b = step0_issue ? length_power : partial_constant(final_count);

  always_ff @(posedge clk) begin
    product <= carryless_multiply(operand_a, operand_b);
    addend  <= step0_issue ? state : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (step0_reduce || step1_reduce) begin
      combined <= reduce_product(product) ^ addend;
    end
  end

  assign fin_register = combined;
  assign fin_bytes    = final_bytes;
  assign fin_kind     = final_kind;

endmodule
