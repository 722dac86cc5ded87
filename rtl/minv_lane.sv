// Complex multiply-accumulate lane
module minv_lane #(
  parameter int BANK_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // L0 operation and operands
  input  logic                 op_valid,
  input  logic                 op_wterm,
  input  logic                 op_first,
  input  logic                 op_last,
  input  logic [3:0]           op_dest,
  input  logic [1:0]           op_row,
  input  logic [BANK_BITS-1:0] op_bank,
  input  logic [31:0]          operand_a,
  input  logic [31:0]          operand_b,

  // L3 reciprocal read
  output logic [BANK_BITS-1:0] recip_bank,
  output logic [1:0]           recip_row,
  input  logic [15:0]          recip_y,
  input  logic [3:0]           recip_z,

  // L6 result, written at L7
  output logic                 result_valid,
  output logic                 result_wterm,
  output logic [3:0]           result_dest,
  output logic [BANK_BITS-1:0] result_bank,
  output logic [31:0]          result_data,
  output logic                 result_saturated
);

  // Stage valids on the free-running clock
  logic valid0;
  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;
  logic valid5;
  logic valid6;

  // Gate the datapath while any stage holds an operation
  logic lane_active;
  logic lane_clk;

  assign lane_active = op_valid | valid0 | valid1 | valid2 | valid3 | valid4 | valid5 | valid6;

  minv_clock_gate lane_gate (
    .clk       (clk),
    .enable    (lane_active),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // L0 operand and control registers
  logic signed [15:0]   a_re0;
  logic signed [15:0]   a_im0;
  logic signed [15:0]   b_re0;
  logic signed [15:0]   b_im0;
  logic                 wterm0;
  logic                 first0;
  logic                 last0;
  logic [3:0]           dest0;
  logic [1:0]           row0;
  logic [BANK_BITS-1:0] bank0;

  always_ff @(posedge lane_clk) begin
    a_re0  <= operand_a[15:0];
    a_im0  <= operand_a[31:16];
    b_re0  <= operand_b[15:0];
    b_im0  <= operand_b[31:16];
    wterm0 <= op_wterm;
    first0 <= op_first;
    last0  <= op_last;
    dest0  <= op_dest;
    row0   <= op_row;
    bank0  <= op_bank;
  end

  // L1 partial products
  logic signed [31:0]   re_re1;
  logic signed [31:0]   im_im1;
  logic signed [31:0]   re_im1;
  logic signed [31:0]   im_re1;
  logic                 wterm1;
  logic                 first1;
  logic                 last1;
  logic [3:0]           dest1;
  logic [1:0]           row1;
  logic [BANK_BITS-1:0] bank1;

  always_ff @(posedge lane_clk) begin
    re_re1 <= a_re0 * b_re0;
    im_im1 <= a_im0 * b_im0;
    re_im1 <= a_re0 * b_im0;
    im_re1 <= a_im0 * b_re0;
    wterm1 <= wterm0;
    first1 <= first0;
    last1  <= last0;
    dest1  <= dest0;
    row1   <= row0;
    bank1  <= bank0;
  end

  // L2 product sums, with B conjugated for W terms
  logic signed [32:0]   sum_re2;
  logic signed [32:0]   sum_im2;
  logic                 wterm2;
  logic                 first2;
  logic                 last2;
  logic [3:0]           dest2;
  logic [1:0]           row2;
  logic [BANK_BITS-1:0] bank2;

  always_ff @(posedge lane_clk) begin
    if (wterm1) begin
      sum_re2 <= 33'(re_re1) + 33'(im_im1);
      sum_im2 <= 33'(im_re1) - 33'(re_im1);
    end else begin
      sum_re2 <= 33'(re_re1) - 33'(im_im1);
      sum_im2 <= 33'(re_im1) + 33'(im_re1);
    end
    wterm2 <= wterm1;
    first2 <= first1;
    last2  <= last1;
    dest2  <= dest1;
    row2   <= row1;
    bank2  <= bank1;
  end

  // Advance the stage valids, keeping only the last term of an element
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
    end else begin
      valid0 <= op_valid;
      valid1 <= valid0;
      valid2 <= valid1;
      valid3 <= valid2 & last2;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
    end
  end

  // L3 accumulate, negated for X terms
  logic signed [35:0]   addend_re;
  logic signed [35:0]   addend_im;
  logic signed [35:0]   acc_re3;
  logic signed [35:0]   acc_im3;
  logic [15:0]          scale3;
  logic [4:0]           shift3;
  logic                 wterm3;
  logic [3:0]           dest3;
  logic [BANK_BITS-1:0] bank3;

  assign recip_bank = bank2;
  assign recip_row  = row2;
  assign addend_re  = wterm2 ? 36'(sum_re2) : -36'(sum_re2);
  assign addend_im  = wterm2 ? 36'(sum_im2) : -36'(sum_im2);

  always_ff @(posedge lane_clk) begin
    if (first2) begin
      acc_re3 <= addend_re;
      acc_im3 <= addend_im;
    end else begin
      acc_re3 <= acc_re3 + addend_re;
      acc_im3 <= acc_im3 + addend_im;
    end
    scale3 <= wterm2 ? 16'd32768 : recip_y;
    shift3 <= wterm2 ? 5'd30 : 5'd31 - {1'b0, recip_z};
    wterm3 <= wterm2;
    dest3  <= dest2;
    bank3  <= bank2;
  end

  // L4 scale by the mantissa
  logic signed [51:0]   scaled_re4;
  logic signed [51:0]   scaled_im4;
  logic [4:0]           shift4;
  logic                 wterm4;
  logic [3:0]           dest4;
  logic [BANK_BITS-1:0] bank4;

  always_ff @(posedge lane_clk) begin
    scaled_re4 <= acc_re3 * $signed({1'b0, scale3});
    scaled_im4 <= acc_im3 * $signed({1'b0, scale3});
    shift4     <= shift3;
    wterm4     <= wterm3;
    dest4      <= dest3;
    bank4      <= bank3;
  end

  // L5 shift right, with guard and sticky bits
  logic [31:0]          sticky_mask;
  logic [31:0]          low_re;
  logic [31:0]          low_im;
  logic signed [35:0]   trunc_re5;
  logic signed [35:0]   trunc_im5;
  logic                 wterm5;
  logic [3:0]           dest5;
  logic [BANK_BITS-1:0] bank5;

  assign low_re      = scaled_re4[31:0];
  assign low_im      = scaled_im4[31:0];
  assign sticky_mask = (32'd1 << (shift4 - 5'd1)) - 32'd1;

  // The guard and sticky registers have no load until the rounding
  // revision, whose L6 patch uses exactly these flops.
  // verilator lint_off UNUSEDSIGNAL
  (* keep *) logic guard_re5;
  (* keep *) logic guard_im5;
  (* keep *) logic sticky_re5;
  (* keep *) logic sticky_im5;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge lane_clk) begin
    trunc_re5  <= 36'(scaled_re4 >>> shift4);
    trunc_im5  <= 36'(scaled_im4 >>> shift4);
    guard_re5  <= low_re[shift4 - 5'd1];
    guard_im5  <= low_im[shift4 - 5'd1];
    sticky_re5 <= |(low_re & sticky_mask);
    sticky_im5 <= |(low_im & sticky_mask);
    wterm5     <= wterm4;
    dest5      <= dest4;
    bank5      <= bank4;
  end

  // L6 saturate to 16 bits
  logic signed [15:0]   sat_re;
  logic signed [15:0]   sat_im;
  logic                 over_re;
  logic                 over_im;
  logic [31:0]          result6;
  logic                 saturated6;
  logic                 wterm6;
  logic [3:0]           dest6;
  logic [BANK_BITS-1:0] bank6;

  assign over_re = (trunc_re5 > 36'sd32767) | (trunc_re5 < -36'sd32768);
  assign over_im = (trunc_im5 > 36'sd32767) | (trunc_im5 < -36'sd32768);
  assign sat_re  = over_re ? (trunc_re5[35] ? -16'sd32768 : 16'sd32767) : trunc_re5[15:0];
  assign sat_im  = over_im ? (trunc_im5[35] ? -16'sd32768 : 16'sd32767) : trunc_im5[15:0];

  always_ff @(posedge lane_clk) begin
    result6    <= {sat_im, sat_re};
    saturated6 <= over_re | over_im;
    wterm6     <= wterm5;
    dest6      <= dest5;
    bank6      <= bank5;
  end

  assign result_valid     = valid6;
  assign result_wterm     = wterm6;
  assign result_dest      = dest6;
  assign result_bank      = bank6;
  assign result_data      = result6;
  assign result_saturated = saturated6;

endmodule
