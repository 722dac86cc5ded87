// Vector bus pass-through
module minv_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  // Accept beats only out of reset
  logic         load1;
  logic         load2;
  logic         valid1;
  logic [511:0] data1;
  logic         clk1;
  logic         clk2;

  assign load1 = in_valid & rst_n;
  assign load2 = valid1 & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1    <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1    <= in_valid;
      out_valid <= valid1;
    end
  end

  // Data stages load only with a valid beat
  minv_clock_gate stage1_gate (
    .clk       (clk),
    .enable    (load1),
    .scan_en   (scan_en),
    .gated_clk (clk1)
  );

  minv_clock_gate stage2_gate (
    .clk       (clk),
    .enable    (load2),
    .scan_en   (scan_en),
    .gated_clk (clk2)
  );

  always_ff @(posedge clk1) begin
    data1 <= in_data;
  end

  always_ff @(posedge clk2) begin
    out_data <= data1;
  end

endmodule
