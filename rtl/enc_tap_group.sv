module enc_tap_group #(
  parameter int GROUP = 0,
  parameter int COUNT = 8
) (
  input  logic                  clk_core,
  input  logic                  scan_en,

  // stage 2
  input  logic                  rst2,
  input  logic                  clr2,
  input  logic                  symv2,
  input  logic [4:0]            sym_level,
  input  logic                  errv2,
  input  logic                  errs2,
  input  logic                  freeze2,
  input  logic [13:0]           step2,
  input  logic                  csel2,
  input  logic                  cwr2,
  input  logic [5:0]            ctap2,

  // tile copy of the write command
  input  logic [5:0]            wtap3,
  input  logic [17:0]           wdata3,

  input  logic [COUNT-1:0][4:0] history,
  input  logic [25:0]           psum_in,
  output logic [25:0]           psum_out,
  output logic [17:0]           read_data
);

  // stage 3 controls
  logic ue;
  logic we;
  logic pe3;
  logic clr3;
  logic ce3;
  logic ue3;
  logic we3;
  logic crst3;
  logic sgn3;

  assign ue = errv2 & !freeze2;
  assign we = csel2 & cwr2 & (ctap2[5:3] == 3'(GROUP));

  always_ff @(posedge clk_core) begin
    pe3 <= symv2 | clr2;
    clr3 <= clr2;
    ce3 <= ue | we | rst2;
    ue3 <= ue;
    we3 <= we;
    crst3 <= rst2;
    sgn3 <= errs2;
  end

  // clock gates
  logic psum_clk;
  logic coef_clk;
  logic operand_clk;

  enc_clock_gate u_psum_gate (
    .clk         (clk_core),
    .enable      (pe3),
    .test_enable (scan_en),
    .gated_clk   (psum_clk)
  );

  enc_clock_gate u_coef_gate (
    .clk         (clk_core),
    .enable      (ce3),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  enc_clock_gate u_operand_gate (
    .clk         (clk_core),
    .enable      (symv2),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // booth digits of the level
  logic [6:0] level_bits;
  logic [2:0] times_one;
  logic [2:0] times_two;
  logic [2:0] negate;

  assign level_bits = {sym_level[4], sym_level, 1'b0};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      times_one[i] = level_bits[2*i+1] ^ level_bits[2*i];
      times_two[i] = (level_bits[2*i+2] ^ level_bits[2*i+1]) & ~times_one[i];
      negate[i] = level_bits[2*i+2];
    end
  end

  // operand register
  // The level is held as its booth digits, one copy for every four taps, because
  // a single 5-bit copy feeding the decode of eight taps cost about 200 ps of fanout
  // on the multiply-add path.
  localparam int COPIES = (COUNT + 3) / 4;

  logic [COPIES-1:0][2:0] times_one3;
  logic [COPIES-1:0][2:0] times_two3;
  logic [COPIES-1:0][2:0] negate3;

  always_ff @(posedge operand_clk) begin
    for (int k = 0; k < COPIES; k++) begin
      times_one3[k] <= times_one;
      times_two3[k] <= times_two;
      negate3[k] <= negate;
    end
  end

  // taps
  logic [COUNT:0][25:0]  psum;
  logic [COUNT-1:0][17:0] coef;

  assign psum[COUNT] = psum_in;
  assign psum_out = psum[0];

  for (genvar i = 0; i < COUNT; i++) begin : g_tap
    enc_tap u_tap (
      .psum_clk  (psum_clk),
      .coef_clk  (coef_clk),
      .clr3      (clr3),
      .times_one (times_one3[i/4]),
      .times_two (times_two3[i/4]),
      .negate    (negate3[i/4]),
      .psum_in   (psum[i+1]),
      .psum      (psum[i]),
      .crst3     (crst3),
      .write     (we3 && (wtap3 == 6'(8 * GROUP + i))),
      .wdata3    (wdata3),
      .update    (ue3),
      .sgn3      (sgn3),
      .step2     (step2),
      .history   (history[i]),
      .coef      (coef[i])
    );
  end

  // read select within the group
  always_comb begin
    read_data = '0;
    for (int i = 0; i < COUNT; i++) begin
      read_data = read_data | ({18{ctap2[2:0] == 3'(i)}} & coef[i]);
    end
  end

endmodule
