`timescale 1ps/1ps

module tb_fourstate_tile;

  localparam int CORE_PERIOD = 941;
  localparam int RESET_ROWS = 3;
  localparam int SETTLE_ROWS = 4;
  localparam int ROWS = 400;
  localparam int REPORT_LIMIT = 20;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] sym_in = '0;
  logic        sym_in_valid = 1'b0;
  logic [15:0] dsym_in = '0;
  logic        dsym_in_valid = 1'b0;
  logic        err_in_sign = 1'b0;
  logic        err_in_valid = 1'b0;
  logic        cfg_enable = 1'b0;
  logic [1:0]  cfg_pair = 2'd1;
  logic        cfg_first = 1'b1;
  logic        cfg_last = 1'b0;
  logic [13:0] cfg_step = 14'd8;
  logic        cfg_freeze = 1'b0;
  logic        coef_sel = 1'b0;
  logic        coef_wr = 1'b0;
  logic [5:0]  coef_tap = '0;
  logic [17:0] coef_wdata = '0;
  logic [17:0] coef_rdata;
  logic [25:0] psum_in = '0;
  logic [25:0] psum_out;
  logic [4:0]  hist_in = '0;
  logic [4:0]  hist_out;
  logic [7:0]  scan_out;

  enc_tile dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .sym_in        (sym_in),
    .sym_in_valid  (sym_in_valid),
    .dsym_in       (dsym_in),
    .dsym_in_valid (dsym_in_valid),
    .err_in_sign   (err_in_sign),
    .err_in_valid  (err_in_valid),
    .cfg_enable    (cfg_enable),
    .cfg_pair      (cfg_pair),
    .cfg_first     (cfg_first),
    .cfg_last      (cfg_last),
    .cfg_step      (cfg_step),
    .cfg_freeze    (cfg_freeze),
    .coef_sel      (coef_sel),
    .coef_wr       (coef_wr),
    .coef_tap      (coef_tap),
    .coef_wdata    (coef_wdata),
    .coef_rdata    (coef_rdata),
    .psum_in       (psum_in),
    .psum_out      (psum_out),
    .hist_in       (hist_in),
    .hist_out      (hist_out),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  initial begin
    #1000;
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
      #(CORE_PERIOD - CORE_PERIOD / 2);
    end
  end

  // sample strobe, 100 ps before each edge
  event sample;
  int   row = 0;

  initial begin
    #(1000 - 100);
    forever begin
      -> sample;
      #CORE_PERIOD;
      row++;
    end
  end

  // inputs of the next row
  // cfg_enable drops for ten rows, so the clearing cycle is also covered
  int seed = 7;
  int next;

  always @(posedge clk_core) begin
    #100;
    next = row + 1;
    rst_n = next >= RESET_ROWS;
    cfg_enable = !(next >= 150 && next < 160);
    cfg_last = ($random(seed) & 7) == 0;
    sym_in_valid = ($random(seed) & 3) != 0;
    sym_in = $random(seed);
    dsym_in_valid = ($random(seed) & 1) != 0;
    dsym_in = $random(seed);
    err_in_valid = ($random(seed) % 3) == 0;
    err_in_sign = $random(seed);
    psum_in = $random(seed);
    hist_in = $random(seed);
    coef_sel = (next % 23) == 0;
    coef_wr = (next % 46) == 0;
    coef_tap = $random(seed);
    coef_wdata = $random(seed);
  end

  // checks once the reset has acted
  int reports = 0;
  int samples = 0;
  int nonzero_sums = 0;
  int unknown_psum_out = 0;
  int unknown_hist_out = 0;
  int unknown_coef_rdata = 0;
  int unknown_scan_out = 0;

  task automatic report(input string name, input logic [25:0] value, input int width, inout int count);
    string bits;

    bits = $sformatf("%b", value);
    count++;
    if (reports < REPORT_LIMIT)
      $display("UNKNOWN %s = %s at %0t ps (row %0d)", name, bits.substr(26 - width, 25), $time, row);
    reports++;
  endtask

  always @(sample) begin
    if (row >= RESET_ROWS + SETTLE_ROWS && row < ROWS) begin
      samples++;
      if ((^psum_out) === 1'bx) report("psum_out", psum_out, 26, unknown_psum_out);
      if ((^hist_out) === 1'bx) report("hist_out", 26'(hist_out), 5, unknown_hist_out);
      if ((^coef_rdata) === 1'bx) report("coef_rdata", 26'(coef_rdata), 18, unknown_coef_rdata);
      // scan_out is counted, not judged: it is undefined in functional mode
      if ((^scan_out) === 1'bx) unknown_scan_out++;
      if ((^psum_out) !== 1'bx && psum_out != '0)
        nonzero_sums++;
    end
  end

  initial begin
    wait (row == ROWS);
    $display("unknown samples: psum_out %0d, hist_out %0d, coef_rdata %0d, scan_out %0d",
             unknown_psum_out, unknown_hist_out, unknown_coef_rdata, unknown_scan_out);
    $display("checked samples %0d, nonzero psum_out %0d", samples, nonzero_sums);
    if (reports == 0 && samples > 0 && nonzero_sums > 0) begin
      $display("FOURSTATE PASS enc_tile");
      $finish;
    end
    $display("FOURSTATE FAIL enc_tile");
    $fatal(1, "unknown outputs after reset");
  end

endmodule
