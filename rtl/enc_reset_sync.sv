module enc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic first_qn;
  logic second_qn;

  // in this cell SETN low forces QN to 0 and RESETN low forces QN to 1, so the
  // raw reset goes to SETN of the first stage and to RESETN of the second
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .QN     (second_qn)
  );

  assign reset = second_qn & !test_mode;

endmodule
