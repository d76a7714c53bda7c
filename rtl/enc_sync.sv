module enc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_qn;

  // both stages invert, so q follows d
  DFFHQNx1_ASAP7_75t_L u_stage1 (
    .CLK (clk),
    .D   (d),
    .QN  (first_qn)
  );

  DFFHQNx1_ASAP7_75t_L u_stage2 (
    .CLK (clk),
    .D   (first_qn),
    .QN  (q)
  );

endmodule
