// Operand register file and crossbar
module minv_operand_rf #(
  parameter int LANES     = 4,
  parameter int BANKS     = 2,
  parameter int BANK_BITS = 1
) (
  input  logic                             clk,
  input  logic                             scan_en,

  // R off-diagonals from the R read register
  input  logic                             copy_valid,
  input  logic [BANK_BITS-1:0]             copy_bank,
  input  logic [191:0]                     r_offdiagonal,

  // Reciprocal unit results
  input  logic                             recip_valid,
  input  logic [1:0]                       recip_index,
  input  logic [BANK_BITS-1:0]             recip_bank,
  input  logic [15:0]                      recip_y,
  input  logic [3:0]                       recip_z,
  input  logic [15:0]                      recip_x,

  // Lane results at L7, also the L0 bypass
  input  logic [LANES-1:0]                 result_write,
  input  logic [LANES-1:0][BANK_BITS-1:0]  result_bank,
  input  logic [LANES-1:0][3:0]            result_dest,
  input  logic [LANES-1:0][31:0]           result_data,

  // Crossbar selects at L0
  input  logic [LANES-1:0][BANK_BITS-1:0]  op_bank,
  input  logic [LANES-1:0][3:0]            op_a_sel,
  input  logic [LANES-1:0][5:0]            op_b_sel,
  input  logic [511:0]                     q_word,
  output logic [LANES-1:0][31:0]           operand_a,
  output logic [LANES-1:0][31:0]           operand_b,

  // Reciprocal of the row at L3
  input  logic [LANES-1:0][BANK_BITS-1:0]  row_bank,
  input  logic [LANES-1:0][1:0]            row_index,
  output logic [LANES-1:0][15:0]           row_y,
  output logic [LANES-1:0][3:0]            row_z
);

  // X entries x00, x11, x22 and x33 hold the real diagonal from the
  // reciprocal unit. Each entry has a storage slot: the row for a diagonal
  // entry, else its place among the six off-diagonal entries.
  localparam logic [9:0] DIAGONAL = 10'b10_1001_0001;
  localparam int X_SLOT [10] = '{0, 0, 1, 2, 1, 3, 4, 2, 5, 3};

  logic [BANKS-1:0][5:0][31:0] r_entry;
  logic [BANKS-1:0][9:0][31:0] x_entry;
  logic [BANKS-1:0][3:0][15:0] y_entry;
  logic [BANKS-1:0][3:0][3:0]  z_entry;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    // Decode the writes of this bank
    logic             copy_hit;
    logic             recip_hit;
    logic [LANES-1:0] lane_hit;
    logic [9:0]       entry_hit;
    logic [31:0]      entry_data [10];
    logic             bank_write;
    logic             bank_clk;
    logic [5:0][31:0] r_store;
    logic [5:0][31:0] x_store;
    logic [3:0][15:0] d_store;
    logic [3:0][15:0] y_store;
    logic [3:0][3:0]  z_store;

    assign copy_hit  = copy_valid & (copy_bank == BANK_BITS'(bank));
    assign recip_hit = recip_valid & (recip_bank == BANK_BITS'(bank));

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_hit[lane] = result_write[lane] & (result_bank[lane] == BANK_BITS'(bank));
      end
      for (int entry = 0; entry < 10; entry++) begin
        entry_hit[entry]  = 1'b0;
        entry_data[entry] = result_data[0];
        for (int lane = LANES - 1; lane >= 0; lane--) begin
          if (lane_hit[lane] && (result_dest[lane] == 4'(entry)) && !DIAGONAL[entry]) begin
            entry_hit[entry]  = 1'b1;
            entry_data[entry] = result_data[lane];
          end
        end
      end
    end

    assign bank_write = copy_hit | recip_hit | (|entry_hit);

    minv_clock_gate bank_gate (
      .clk       (clk),
      .enable    (bank_write),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    // Write R, the reciprocals and X
    always_ff @(posedge bank_clk) begin
      if (copy_hit) begin
        r_store <= r_offdiagonal;
      end
      for (int index = 0; index < 4; index++) begin
        if (recip_hit && (recip_index == 2'(index))) begin
          y_store[index] <= recip_y;
          z_store[index] <= recip_z;
          d_store[index] <= recip_x;
        end
      end
      for (int entry = 0; entry < 10; entry++) begin
        if (entry_hit[entry]) begin
          x_store[X_SLOT[entry]] <= entry_data[entry];
        end
      end
    end

    // The diagonal of X is real
    for (genvar entry = 0; entry < 10; entry++) begin : g_x_view
      if (DIAGONAL[entry]) begin : g_diagonal
        assign x_entry[bank][entry] = {16'd0, d_store[X_SLOT[entry]]};
      end else begin : g_offdiagonal
        assign x_entry[bank][entry] = x_store[X_SLOT[entry]];
      end
    end

    assign r_entry[bank] = r_store;
    assign y_entry[bank] = y_store;
    assign z_entry[bank] = z_store;

  end

  // Select the operands of each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_crossbar
    logic [31:0] a_choice [16];
    logic [31:0] b_choice [64];

    always_comb begin
      for (int entry = 0; entry < 6; entry++) begin
        a_choice[entry] = r_entry[op_bank[lane]][entry];
      end
      for (int entry = 0; entry < 10; entry++) begin
        a_choice[6 + entry] = x_entry[op_bank[lane]][entry];
      end
      for (int choice = 0; choice < 64; choice++) begin
        b_choice[choice] = 32'd0;
      end
      for (int entry = 0; entry < 10; entry++) begin
        b_choice[entry] = x_entry[op_bank[lane]][entry];
      end
      for (int entry = 0; entry < 16; entry++) begin
        b_choice[16 + entry] = q_word[32 * entry +: 32];
      end
      for (int source = 0; source < LANES; source++) begin
        b_choice[32 + source] = result_data[source];
      end
    end

    assign operand_a[lane] = a_choice[op_a_sel[lane]];
    assign operand_b[lane] = b_choice[op_b_sel[lane]];
    assign row_y[lane]     = y_entry[row_bank[lane]][row_index[lane]];
    assign row_z[lane]     = z_entry[row_bank[lane]][row_index[lane]];
  end

endmodule
