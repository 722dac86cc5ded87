// Reciprocal unit
module minv_reciprocal #(
  parameter int BANK_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Diagonal of R and the entry to take
  input  logic                 in_valid,
  input  logic [1:0]           in_index,
  input  logic [BANK_BITS-1:0] in_bank,
  input  logic [63:0]          r_diagonal,

  // Mantissa, shift and diagonal element of X
  output logic                 out_valid,
  output logic [1:0]           out_index,
  output logic [BANK_BITS-1:0] out_bank,
  output logic [15:0]          out_y,
  output logic [3:0]           out_z,
  output logic [15:0]          out_x
);

  // Seed table, SEED[k] = min(65535, floor(2^22 / (64 + k + 0.5) + 0.5))
  function automatic logic [15:0] seed(input int k);
    case (k)
      0 : return 16'd65028;
      1 : return 16'd64035;
      2 : return 16'd63072;
      3 : return 16'd62138;
      4 : return 16'd61231;
      5 : return 16'd60350;
      6 : return 16'd59494;
      7 : return 16'd58662;
      8 : return 16'd57852;
      9 : return 16'd57065;
      10: return 16'd56299;
      11: return 16'd55554;
      12: return 16'd54828;
      13: return 16'd54120;
      14: return 16'd53431;
      15: return 16'd52759;
      16: return 16'd52103;
      17: return 16'd51464;
      18: return 16'd50840;
      19: return 16'd50231;
      20: return 16'd49637;
      21: return 16'd49056;
      22: return 16'd48489;
      23: return 16'd47935;
      24: return 16'd47393;
      25: return 16'd46864;
      26: return 16'd46346;
      27: return 16'd45839;
      28: return 16'd45344;
      29: return 16'd44859;
      30: return 16'd44384;
      31: return 16'd43919;
      32: return 16'd43464;
      33: return 16'd43019;
      34: return 16'd42582;
      35: return 16'd42154;
      36: return 16'd41734;
      37: return 16'd41323;
      38: return 16'd40920;
      39: return 16'd40525;
      40: return 16'd40137;
      41: return 16'd39756;
      42: return 16'd39383;
      43: return 16'd39017;
      44: return 16'd38657;
      45: return 16'd38304;
      46: return 16'd37958;
      47: return 16'd37617;
      48: return 16'd37283;
      49: return 16'd36954;
      50: return 16'd36631;
      51: return 16'd36314;
      52: return 16'd36003;
      53: return 16'd35696;
      54: return 16'd35395;
      55: return 16'd35099;
      56: return 16'd34808;
      57: return 16'd34521;
      58: return 16'd34239;
      59: return 16'd33962;
      60: return 16'd33689;
      61: return 16'd33421;
      62: return 16'd33157;
      63: return 16'd32897;
      default: return 16'd0;
    endcase
  endfunction

  function automatic logic [63:0][15:0] build_seed_table();
    logic [63:0][15:0] table_seed;
    for (int k = 0; k < 64; k++) begin
      table_seed[k] = seed(k);
    end
    return table_seed;
  endfunction

  localparam logic [63:0][15:0] SEED_TABLE = build_seed_table();

  // Count leading zeros of a nonzero 16-bit value
  function automatic logic [3:0] leading_zeros(input logic [15:0] value);
    logic [3:0] count;
    count = 4'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (value[bit_index]) begin
        count = 4'(15 - bit_index);
      end
    end
    return count;
  endfunction

  // Stage 1: normalise, with zero taken as one
  logic [15:0]          r_raw;
  logic [15:0]          r_value;
  logic [3:0]           r_zeros;
  logic                 valid1;
  logic [1:0]           index1;
  logic [BANK_BITS-1:0] bank1;
  logic [15:0]          mantissa1;
  logic [3:0]           z1;

  assign r_raw   = r_diagonal[16 * in_index +: 16];
  assign r_value = (r_raw == 16'd0) ? 16'd1 : r_raw;
  assign r_zeros = leading_zeros(r_value);

  always_ff @(posedge clk) begin
    mantissa1 <= r_value << r_zeros;
    z1        <= r_zeros;
    index1    <= in_index;
    bank1     <= in_bank;
  end

  // Stage 2: seed and m y0
  logic                 valid2;
  logic [1:0]           index2;
  logic [BANK_BITS-1:0] bank2;
  logic [15:0]          seed2;
  logic [31:0]          product2;
  logic [3:0]           z2;
  logic [15:0]          seed_value;

  assign seed_value = SEED_TABLE[mantissa1[14:9]];

  always_ff @(posedge clk) begin
    seed2    <= seed_value;
    product2 <= mantissa1 * seed_value;
    z2       <= z1;
    index2   <= index1;
    bank2    <= bank1;
  end

  // Stage 3: error term and y0 e
  logic                 valid3;
  logic [1:0]           index3;
  logic [BANK_BITS-1:0] bank3;
  logic [17:0]          newton3;
  logic [3:0]           z3;
  logic [32:0]          remainder;
  logic [17:0]          error;
  logic [33:0]          refined;

  assign remainder = 33'h1_0000_0000 - {1'b0, product2};
  assign error     = 18'(remainder >> 15);
  assign refined   = seed2 * error;

  always_ff @(posedge clk) begin
    newton3 <= 18'(refined >> 16);
    z3      <= z2;
    index3  <= index2;
    bank3   <= bank2;
  end

  // Stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  // Stage 4: clamp and X format, registered by the register file
  logic [15:0] mantissa;

  assign mantissa  = (newton3 < 18'd32768) ? 16'd32768 : ((newton3 > 18'd65535) ? 16'd65535 : newton3[15:0]);
  assign out_valid = valid3;
  assign out_index = index3;
  assign out_bank  = bank3;
  assign out_y     = mantissa;
  assign out_z     = z3;
  assign out_x     = (z3 <= 4'd7) ? (mantissa >> (4'd8 - z3)) : 16'd32767;

endmodule
