// Reset synchroniser
module minv_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  // Catch a pulse of any width, release on the second rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Synchronise the assertion as well
  // The registers that use the output take it as synchronous data, so it may
  // change only at a clock edge. stage3 can go metastable when the clear lands
  // close to an edge, and stage4 lets it settle.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3;
  end

  logic functional;

  // Pass the raw reset in test mode
  // The select is built from kit cells, because synthesis made the mux with a
  // redundant term through which rst_n stays timed when test_mode is held at 0.
  INVx1_ASAP7_75t_R test_mode_inverter (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (functional),
    .B2 (stage4),
    .Y  (rst_sync_n)
  );

endmodule
