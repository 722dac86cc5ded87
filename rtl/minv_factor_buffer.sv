// Factor buffer
module minv_factor_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // QR write from the port register
  input  logic         qr_write,
  input  logic         qr_bank,
  input  logic [7:0]   qr_address,
  input  logic [255:0] qr_data,

  // R word read at offset 0
  input  logic         r_read,
  input  logic         r_set,
  input  logic [5:0]   r_address,

  // Q words read at q_read
  input  logic         q_read,
  input  logic         q_set,
  input  logic [5:0]   q_address,

  // Read registers and conflicts
  output logic [255:0] r_word,
  output logic [511:0] q_word,
  output logic         r_conflict,
  output logic         q_conflict
);

  // Macro 3 * set + word: Q-low, Q-high and R of sets A and B
  logic [5:0]         write_hit;
  logic [5:0]         read_hit;
  logic [255:0]       read_data [6];

  for (genvar macro = 0; macro < 6; macro++) begin : g_macro
    localparam logic       SET  = (macro >= 3);
    localparam logic [1:0] WORD = 2'(macro % 3);

    logic [5:0] address;

    assign write_hit[macro] = qr_write & (qr_bank == SET) & (qr_address[1:0] == WORD);

    if (WORD == 2'd2) begin : g_r
      assign read_hit[macro] = r_read & (r_set == SET);
      assign address         = write_hit[macro] ? qr_address[7:2] : r_address;
    end else begin : g_q
      assign read_hit[macro] = q_read & (q_set == SET);
      assign address         = write_hit[macro] ? qr_address[7:2] : q_address;
    end

    // A QR write takes the port, and the read returns unspecified data
    minv_sram_64x256 sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (write_hit[macro] | read_hit[macro]),
      .write      (write_hit[macro]),
      .address    (address),
      .write_data (qr_data),
      .read_data  (read_data[macro])
    );
  end

  // Flag the reads that met a write
  logic r_load;
  logic r_load_set;
  logic q_load;
  logic q_load_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_conflict <= 1'b0;
      q_conflict <= 1'b0;
      r_load     <= 1'b0;
      q_load     <= 1'b0;
    end else begin
      r_conflict <= |(write_hit & read_hit & 6'b100100);
      q_conflict <= |(write_hit & read_hit & 6'b011011);
      r_load     <= r_read;
      q_load     <= q_read;
    end
  end

  always_ff @(posedge clk) begin
    r_load_set <= r_set;
    q_load_set <= q_set;
  end

  // R and Q read registers
  logic r_clk;
  logic q_clk;

  minv_clock_gate r_gate (
    .clk       (clk),
    .enable    (r_load),
    .scan_en   (scan_en),
    .gated_clk (r_clk)
  );

  minv_clock_gate q_gate (
    .clk       (clk),
    .enable    (q_load),
    .scan_en   (scan_en),
    .gated_clk (q_clk)
  );

  always_ff @(posedge r_clk) begin
    r_word <= r_load_set ? read_data[5] : read_data[2];
  end

  always_ff @(posedge q_clk) begin
    q_word <= q_load_set ? {read_data[4], read_data[3]} : {read_data[1], read_data[0]};
  end

endmodule
