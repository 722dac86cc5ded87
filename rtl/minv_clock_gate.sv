// Clock gate wrapper
module minv_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The kit cell is instantiated directly, so that simulation and the
  // netlist both see the latch of the cell and capture the same edge.
  ICGx1_ASAP7_75t_R icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
