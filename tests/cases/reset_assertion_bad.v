// Reset synchroniser whose cleared stage drives a synchronous reset directly
module reset_assertion_bad(clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire \sync.stage1 ;
  wire \sync.stage2 ;
  wire stage1_n;
  wire stage2_n;
  wire one;
  wire next;
  wire q_n;
  TIEHIx1_ASAP7_75t_R tie (
    .H(one)
  );
  DFFASRHQNx1_ASAP7_75t_R \sync.stage1_reg  (
    .CLK(clk),
    .D(one),
    .QN(stage1_n),
    .RESETN(rst_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_R \sync.stage1_inv  (
    .A(stage1_n),
    .Y(\sync.stage1 )
  );
  DFFASRHQNx1_ASAP7_75t_R \sync.stage2_reg  (
    .CLK(clk),
    .D(\sync.stage1 ),
    .QN(stage2_n),
    .RESETN(rst_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_R \sync.stage2_inv  (
    .A(stage2_n),
    .Y(\sync.stage2 )
  );
  AND2x2_ASAP7_75t_R \logic.reset_and  (
    .A(\sync.stage2 ),
    .B(d),
    .Y(next)
  );
  DFFHQNx1_ASAP7_75t_R \logic.state_reg  (
    .CLK(clk),
    .D(next),
    .QN(q_n)
  );
  INVx1_ASAP7_75t_R \logic.out_inv  (
    .A(q_n),
    .Y(q)
  );
endmodule
