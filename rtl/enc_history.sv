module enc_history #(
  parameter int TAPS = 40
) (
  input  logic                 clk_core,
  input  logic                 scan_en,
  input  logic                 shift_next,
  input  logic                 clr2,
  input  logic                 first2,
  input  logic [3:0]           dsym_code,
  input  logic [4:0]           hist_in,
  output logic [TAPS-1:0][4:0] entry
);

  // gate enable, loaded with dsymv2 | clr2 of the next cycle so that it
  // comes from a flop beside the gate
  logic shift2;

  always_ff @(posedge clk_core) begin
    shift2 <= shift_next;
  end

  logic history_clk;

  enc_clock_gate u_history_gate (
    .clk         (clk_core),
    .enable      (shift2),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // shift register
  logic [4:0] head;

  assign head = first2 ? {1'b1, dsym_code} : hist_in;

  always_ff @(posedge history_clk) begin
    if (clr2)
      entry <= '0;
    else
      entry <= {entry[TAPS-2:0], head};
  end

endmodule
