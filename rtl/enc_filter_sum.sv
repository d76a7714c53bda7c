module enc_filter_sum (
  input  logic              clk_core,
  input  logic              rtop,
  input  logic              scan_en,
  input  logic              sym_valid,
  input  logic [15:0]       sum_mask,
  input  logic [15:0][25:0] psum,
  output logic [25:0]       filter_sum
);

  function automatic logic [51:0] compress(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    logic [25:0] sum;
    logic [25:0] carry;

    sum = a ^ b ^ c;
    carry = {(a[24:0] & b[24:0]) | (a[24:0] & c[24:0]) | (b[24:0] & c[24:0]), 1'b0};
    return {carry, sum};
  endfunction

  // symbol valid carried from the spine to stage 6
  logic sv2;
  logic sv3;
  logic sv4;
  logic sv5;
  logic sv6;

  always_ff @(posedge clk_core) begin
    sv2 <= sym_valid & !rtop;
    sv3 <= sv2 & !rtop;
    sv4 <= sv3 & !rtop;
    sv5 <= sv4 & !rtop;
    sv6 <= sv5 & !rtop;
  end

  // stage 5, carry-save sum per half
  logic [1:0][25:0] half_sum;
  logic [1:0][25:0] half_carry;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [7:0][25:0] term;
    logic [51:0]      level1_a;
    logic [51:0]      level1_b;
    logic [51:0]      level2_a;
    logic [51:0]      level2_b;
    logic [51:0]      level3;
    logic [51:0]      level4;
    logic [7:0]       term_top;
    logic             sum_top;
    logic             half_clk;

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        term[i] = (sum_mask[8 * h + i] & sv4) ? psum[8 * h + i] : '0;
        term_top[i] = term[i][25];
      end
    end

    assign level1_a = compress(term[0], term[1], term[2]);
    assign level1_b = compress(term[3], term[4], term[5]);
    assign level2_a = compress(level1_a[25:0], level1_a[51:26], level1_b[25:0]);
    assign level2_b = compress(level1_b[51:26], term[6], term[7]);
    assign level3 = compress(level2_a[25:0], level2_a[51:26], level2_b[25:0]);
    assign level4 = compress(level3[25:0], level3[51:26], level2_b[51:26]);

    // bit 25 is written in the order that synthesis builds it, the term bits first and
    // then the carries into it level by level, because with no carry out of this bit
    // synthesis regroups the adder tree's XOR chain and the equivalence check finds no
    // common point to prove it through
    assign sum_top = (^term_top) ^ (level1_a[51] ^ level1_b[51]) ^ (level2_a[51] ^ level2_b[51]) ^ level3[51];

    // the enable also covers the cycle after the last valid, so the register
    // returns to zero and holds zero while no symbol is valid
    enc_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (sv4 | sv5 | rtop),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      half_sum[h] <= {sum_top, level4[24:0]};
      half_carry[h] <= level4[51:26];
    end
  end

  // stage 6, final add
  logic [51:0] final_a;
  logic [51:0] final_b;
  logic        final_clk;

  assign final_a = compress(half_sum[0], half_carry[0], half_sum[1]);
  assign final_b = compress(final_a[25:0], final_a[51:26], half_carry[1]);

  enc_clock_gate u_final_gate (
    .clk         (clk_core),
    .enable      (sv5 | sv6 | rtop),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    filter_sum <= final_b[25:0] + final_b[51:26];
  end

endmodule
