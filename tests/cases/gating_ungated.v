module gating_ungated (clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire clk_buffered;
  wire gated_clk;
  wire gated_clk_buffered;
  wire anded_clk;

  // one flop behind the gate, three beside it
  ICGx2_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  BUFx4f_ASAP7_75t_SL u_gate_buffer (.A(gated_clk), .Y(gated_clk_buffered));
  BUFx2_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clk_buffered));
  AND2x2_ASAP7_75t_L u_and_gate (.A(clk), .B(enable), .Y(anded_clk));

  DFFHQNx1_ASAP7_75t_L u_gated (.CLK(gated_clk_buffered), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L u_direct (.CLK(clk), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L u_buffered (.CLK(clk_buffered), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L u_anded (.CLK(anded_clk), .D(d[3]), .QN(q[3]));
endmodule
