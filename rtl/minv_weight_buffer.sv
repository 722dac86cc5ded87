// Weight buffer
module minv_weight_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Weight write of one subcarrier
  input  logic         weight_write,
  input  logic         weight_set,
  input  logic [5:0]   weight_address,
  input  logic [511:0] weight_data,

  // Detector read from the port register
  input  logic         det_read,
  input  logic         det_bank,
  input  logic [6:0]   det_address,

  // Detector read data and conflicts
  output logic         det_rd_valid,
  output logic [255:0] det_rd_data,
  output logic         conflict
);

  // Macro 2 * set + half: W-low and W-high of sets A and B
  logic [3:0]   write_hit;
  logic [3:0]   read_hit;
  logic [255:0] read_data [4];

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    localparam logic SET  = (macro >= 2);
    localparam logic HALF = (macro % 2 == 1);

    assign write_hit[macro] = weight_write & (weight_set == SET);
    assign read_hit[macro]  = det_read & (det_bank == SET) & (det_address[0] == HALF);

    // A weight write takes the port, and the read returns unspecified data
    minv_sram_64x256 sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (write_hit[macro] | read_hit[macro]),
      .write      (write_hit[macro]),
      .address    (write_hit[macro] ? weight_address : det_address[6:1]),
      .write_data (weight_data[256 * HALF +: 256]),
      .read_data  (read_data[macro])
    );
  end

  // Track the read through the macro
  logic       read_pending;
  logic [1:0] read_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      det_rd_valid <= 1'b0;
      conflict     <= 1'b0;
    end else begin
      read_pending <= det_read;
      det_rd_valid <= read_pending;
      conflict     <= |(write_hit & read_hit);
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= {det_bank, det_address[0]};
  end

  // Select the macro into the output register
  always_ff @(posedge clk) begin
    if (read_pending) begin
      det_rd_data <= read_data[read_macro];
    end
  end

endmodule
