// Weight gather and write
module minv_weight_writer #(
  parameter int LANES = 4
) (
  input  logic                   clk,

  // Lane results at L7
  input  logic [LANES-1:0]       result_write,
  input  logic [LANES-1:0][3:0]  result_dest,
  input  logic [LANES-1:0][31:0] result_data,

  // Weight write at offset w_write
  input  logic                   write_valid,
  input  logic                   write_set,
  input  logic [5:0]             write_address,
  output logic                   weight_write,
  output logic                   weight_set,
  output logic [5:0]             weight_address,
  output logic [511:0]           weight_data
);

  // Gather the 16 elements of W
  logic [15:0][31:0] gather;
  logic [15:0]       entry_hit;
  logic [31:0]       entry_data [16];

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      entry_hit[entry]  = 1'b0;
      entry_data[entry] = result_data[0];
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (result_write[lane] && (result_dest[lane] == 4'(entry))) begin
          entry_hit[entry]  = 1'b1;
          entry_data[entry] = result_data[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (entry_hit[entry]) begin
        gather[entry] <= entry_data[entry];
      end
    end
  end

  // Write both halves of the chosen set
  assign weight_write   = write_valid;
  assign weight_set     = write_set;
  assign weight_address = write_address;
  assign weight_data    = gather;

endmodule
