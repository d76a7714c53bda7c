module enc_tile #(
  parameter int TAPS = 32
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [15:0] sym_in,
  input  logic        sym_in_valid,
  input  logic [15:0] dsym_in,
  input  logic        dsym_in_valid,
  input  logic        err_in_sign,
  input  logic        err_in_valid,
  input  logic        cfg_enable,
  input  logic [1:0]  cfg_pair,
  input  logic        cfg_first,
  input  logic        cfg_last,
  input  logic [13:0] cfg_step,
  input  logic        cfg_freeze,
  input  logic        coef_sel,
  input  logic        coef_wr,
  input  logic [5:0]  coef_tap,
  input  logic [17:0] coef_wdata,
  output logic [17:0] coef_rdata,
  input  logic [25:0] psum_in,
  output logic [25:0] psum_out,
  input  logic [4:0]  hist_in,
  output logic [4:0]  hist_out,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int GROUPS = (TAPS + 7) / 8;

  assign scan_out = '0;

  // stage 2 controls
  logic        rst2;
  logic        en2;
  logic        clr2;
  logic [1:0]  pair2;
  logic        first2;
  logic        last2;
  logic [13:0] step2;
  logic        freeze2;
  logic        symv2;
  logic        errv2;
  logic        errs2;
  logic        csel2;
  logic        read2;
  logic        clr_next;
  logic        dsymv_next;

  assign clr_next = !rst_n | (cfg_enable & !en2);
  assign dsymv_next = dsym_in_valid & cfg_enable & rst_n;

  // read2 equals rst2 | (csel2 & !cwr2), formed from the inputs so that the
  // read gate takes its enable straight from a flop
  always_ff @(posedge clk_core) begin
    rst2 <= !rst_n;
    en2 <= cfg_enable & rst_n;
    clr2 <= clr_next;
    pair2 <= cfg_pair;
    first2 <= cfg_first;
    last2 <= cfg_last;
    step2 <= cfg_step;
    freeze2 <= cfg_freeze;
    symv2 <= sym_in_valid & cfg_enable & rst_n;
    errv2 <= err_in_valid & cfg_enable & rst_n;
    csel2 <= coef_sel & rst_n;
    read2 <= !rst_n | (coef_sel & !coef_wr);
  end

  always_ff @(posedge clk_core) begin
    if (err_in_valid && cfg_enable)
      errs2 <= err_in_sign;
  end

  // stage 2 data
  logic        sym_clk;
  logic        dsym_clk;
  logic        command_clk;
  logic [15:0] sym2;
  logic [15:0] dsym2;
  logic        cwr2;
  logic [5:0]  ctap2;
  logic [17:0] cwdata2;

  enc_clock_gate u_sym_gate (
    .clk         (clk_core),
    .enable      (sym_in_valid & cfg_enable),
    .test_enable (scan_en),
    .gated_clk   (sym_clk)
  );

  enc_clock_gate u_dsym_gate (
    .clk         (clk_core),
    .enable      (dsym_in_valid & cfg_enable),
    .test_enable (scan_en),
    .gated_clk   (dsym_clk)
  );

  enc_clock_gate u_command_gate (
    .clk         (clk_core),
    .enable      (coef_sel),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge sym_clk) begin
    sym2 <= sym_in;
  end

  always_ff @(posedge dsym_clk) begin
    dsym2 <= dsym_in;
  end

  always_ff @(posedge command_clk) begin
    cwr2 <= coef_wr;
    ctap2 <= coef_tap;
    cwdata2 <= coef_wdata;
  end

  // pair select
  logic [3:0] sym_code;
  logic [4:0] sym_level;
  logic [3:0] dsym_code;

  assign sym_code = sym2[4*pair2 +: 4];
  assign sym_level = {~sym_code[3], sym_code[2:0], 1'b1};
  assign dsym_code = dsym2[4*pair2 +: 4];

  // history
  // dsymv2 | clr2 is registered beside the history gate, so dsymv2 has no
  // flop of its own
  logic [TAPS-1:0][4:0] history;

  enc_history #(
    .TAPS (TAPS)
  ) u_history (
    .clk_core   (clk_core),
    .scan_en    (scan_en),
    .shift_next (dsymv_next | clr_next),
    .clr2       (clr2),
    .first2     (first2),
    .dsym_code  (dsym_code),
    .hist_in    (hist_in),
    .entry      (history)
  );

  assign hist_out = history[TAPS-1];

  // write command copy
  logic        write_clk;
  logic [5:0]  wtap3;
  logic [17:0] wdata3;

  enc_clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (csel2),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wtap3 <= ctap2;
    wdata3 <= cwdata2;
  end

  // tap groups
  logic [GROUPS:0][25:0]  group_psum;
  logic [GROUPS-1:0][17:0] group_read;

  assign group_psum[GROUPS] = last2 ? '0 : psum_in;
  assign psum_out = group_psum[0];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int COUNT = (TAPS - 8 * g < 8) ? TAPS - 8 * g : 8;

    enc_tap_group #(
      .GROUP (g),
      .COUNT (COUNT)
    ) u_group (
      .clk_core  (clk_core),
      .scan_en   (scan_en),
      .rst2      (rst2),
      .clr2      (clr2),
      .symv2     (symv2),
      .sym_level (sym_level),
      .errv2     (errv2),
      .errs2     (errs2),
      .freeze2   (freeze2),
      .step2     (step2),
      .csel2     (csel2),
      .cwr2      (cwr2),
      .ctap2     (ctap2),
      .wtap3     (wtap3),
      .wdata3    (wdata3),
      .history   (history[8*g +: COUNT]),
      .psum_in   (group_psum[g+1]),
      .psum_out  (group_psum[g]),
      .read_data (group_read[g])
    );
  end

  // coefficient read
  logic        rdata_clk;
  logic [17:0] read_data;
  logic [17:0] rdata3;

  always_comb begin
    read_data = '0;
    for (int g = 0; g < GROUPS; g++) begin
      read_data = read_data | ({18{ctap2[5:3] == 3'(g)}} & group_read[g]);
    end
  end

  enc_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (read2),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst2)
      rdata3 <= '0;
    else
      rdata3 <= read_data;
  end

  assign coef_rdata = rdata3;

endmodule
