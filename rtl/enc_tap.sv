module enc_tap (
  input  logic        psum_clk,
  input  logic        coef_clk,

  // partial sum
  input  logic        clr3,
  input  logic [2:0]  times_one,
  input  logic [2:0]  times_two,
  input  logic [2:0]  negate,
  input  logic [25:0] psum_in,
  output logic [25:0] psum,

  // coefficient
  input  logic        crst3,
  input  logic        write,
  input  logic [17:0] wdata3,
  input  logic        update,
  input  logic        sgn3,
  input  logic [13:0] step2,
  input  logic [4:0]  history,
  output logic [17:0] coef
);

  // radix-4 booth rows of coef[17:6] times the level
  logic [2:0]  row_sign;
  logic [12:0] magnitude [3];
  logic [25:0] row [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      magnitude[i] = ({13{times_one[i]}} & {coef[17], coef[17:6]}) | ({13{times_two[i]}} & {coef[17:6], 1'b0});
      row_sign[i] = magnitude[i][12] ^ negate[i];
      row[i] = 26'({~row_sign[i], magnitude[i][11:0] ^ {12{negate[i]}}}) << (2 * i);
    end
  end

  // each row carries its sign inverted in bit 12, and this constant
  // (-2^12 - 2^14 - 2^16) completes the sign extension of all three
  localparam logic [25:0] SIGN_EXTENSION = 26'h3FEB000;

  logic [25:0] negate_carry;
  logic [25:0] psum_next;

  assign negate_carry = 26'({negate[2], 1'b0, negate[1], 1'b0, negate[0]});
  assign psum_next = psum_in + row[0] + row[1] + row[2] + negate_carry + SIGN_EXTENSION;

  always_ff @(posedge psum_clk) begin
    if (clr3)
      psum <= '0;
    else
      psum <= psum_next;
  end

  // signed step term
  // the negated level of code k is the level of code ~k, so the error sign
  // only inverts the code and needs no carry
  logic [3:0]  code;
  logic [17:0] level_wide;
  logic [17:0] term;

  assign code = history[3:0] ^ {4{sgn3}};
  assign level_wide = {{14{~code[3]}}, code[2:0], 1'b1};

  always_comb begin
    term = '0;
    for (int s = 0; s < 14; s++) begin
      term = term | ({18{step2[s]}} & (level_wide << s));
    end
  end

  // saturating accumulate
  logic [17:0] sum;
  logic        overflow;
  logic [17:0] limit;
  logic [17:0] accumulated;

  assign sum = coef + term;
  assign overflow = (coef[17] == term[17]) && (sum[17] != coef[17]);
  assign limit = {coef[17], {17{~coef[17]}}};
  assign accumulated = overflow ? limit : sum;

  always_ff @(posedge coef_clk) begin
    if (crst3)
      coef <= '0;
    else if (write)
      coef <= wdata3;
    else if (update && history[4])
      coef <= accumulated;
  end

endmodule
