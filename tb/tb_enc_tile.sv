`timescale 1ns/1ps

module tb_enc_tile;

  localparam int DEPTH = 1 << 19;
  localparam int ERROR_LIMIT = 10;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] sym_in = '0;
  logic        sym_in_valid = 1'b0;
  logic [15:0] dsym_in = '0;
  logic        dsym_in_valid = 1'b0;
  logic        err_in_sign = 1'b0;
  logic        err_in_valid = 1'b0;
  logic        cfg_enable = 1'b0;
  logic [1:0]  cfg_pair = '0;
  logic        cfg_first = 1'b0;
  logic        cfg_last = 1'b0;
  logic [13:0] cfg_step = '0;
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
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  string test;
  real   period_ns;
  int    period_ps;

  // the first word of the file is the row count, so row n sits at index n + 1
  logic [191:0] rows [0:DEPTH];
  int count;
  int first_reset = -1;

  int errors = 0;
  int checked_rows = 0;
  logic [25:0] last_psum = '0;
  logic [4:0]  last_hist = '0;
  logic [17:0] last_rdata = '0;

  task automatic stop_fail(input string reason);
    $display("BENCH FAIL %s: %s", test, reason);
    $error("test %s failed", test);
    $finish;
  endtask

  task automatic report(input string kind, input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("%s %s %s", kind, test, message);
    if (errors == ERROR_LIMIT)
      stop_fail($sformatf("%0d errors, stopped", errors));
  endtask

  task automatic compare(input int row, input string signal, input logic [31:0] expected, input logic [31:0] got);
    if (got !== expected)
      report("MISMATCH", $sformatf("tile row %0d %s expected 0x%0h got 0x%0h", row, signal, expected, got));
  endtask

  // stimulus fields
  function automatic bit row_reset(input int n);
    return !rows[n + 1][0];
  endfunction

  function automatic bit row_enable_rise(input int n);
    return rows[n + 1][37] && (n == 0 || !rows[n][37]);
  endfunction

  function automatic bit symbol_event(input int n);
    return row_reset(n) || row_enable_rise(n) || (rows[n + 1][1] && rows[n + 1][37]);
  endfunction

  function automatic bit history_event(input int n);
    return row_reset(n) || row_enable_rise(n) || (rows[n + 1][18] && rows[n + 1][37]);
  endfunction

  function automatic bit read_event(input int n);
    return row_reset(n) || (rows[n + 1][57] && !rows[n + 1][58]);
  endfunction

  task automatic load_file();
    string file;
    string folder;
    int handle;

    folder = test;
    if (test.len() < 5 || test.substr(0, 4) != "tile_")
      folder = {"tile_", test};
    file = {"tests/cases/", folder, "/tile.hex"};
    foreach (rows[i])
      rows[i] = '1;

    handle = $fopen(file, "r");
    if (handle == 0)
      stop_fail({"cannot open ", file});
    $fclose(handle);

    $readmemh(file, rows);
    count = int'(rows[0]);
    if (rows[0] == '1 || count < 1 || count >= DEPTH)
      stop_fail($sformatf("tile.hex row count 0x%0h out of range", rows[0]));

    // rows left at all ones were missing from the file
    if (rows[count + 1] !== '1)
      stop_fail("tile.hex holds more rows than its count");
    for (int n = 0; n < count; n++) begin
      if (rows[n + 1][127:114] != 0 || rows[n + 1][190:177] != 0)
        stop_fail($sformatf("tile.hex row %0d malformed or missing", n));
      if (first_reset < 0 && row_reset(n))
        first_reset = n;
    end
  endtask

  task automatic run_clock();
    #(1000 * 1ps);
    forever begin
      clk_core = 1'b1;
      #((period_ps / 2) * 1ps);
      clk_core = 1'b0;
      #((period_ps - period_ps / 2) * 1ps);
    end
  endtask

  task automatic run_watchdog();
    longint limit_ps;

    limit_ps = 1000 + longint'(count) * period_ps + 100000;
    #(limit_ps * 1ps);
    stop_fail("watchdog expired before the last row was checked");
  endtask

  task automatic check_row(input int n);
    logic [191:0] row;
    bit quiet;

    row = rows[n + 1];

    // model comparison
    if (row[191]) begin
      checked_rows++;
      compare(n, "psum_out", 32'(row[153:128]), 32'(psum_out));
      compare(n, "hist_out", 32'(row[158:154]), 32'(hist_out));
      compare(n, "coef_rdata", 32'(row[176:159]), 32'(coef_rdata));
    end

    if (first_reset < 0 || n - 4 <= first_reset)
      return;

    // reset clears the partial sums, history and read register within three edges
    if (row_reset(n - 3) && row_reset(n - 2) && row_reset(n - 1) && row_reset(n)) begin
      if (psum_out !== '0)
        report("CHECK", $sformatf("tile row %0d in reset: psum_out expected 0x0 got 0x%0h", n, psum_out));
      if (hist_out[4] !== 1'b0)
        report("CHECK", $sformatf("tile row %0d in reset: hist_out present bit set", n));
      if (coef_rdata !== '0)
        report("CHECK", $sformatf("tile row %0d in reset: coef_rdata expected 0x0 got 0x%0h", n, coef_rdata));
    end

    // registers hold without a taken symbol, delayed symbol or read
    quiet = 1'b1;
    for (int k = n - 4; k <= n - 2; k++)
      if (symbol_event(k))
        quiet = 1'b0;
    if (quiet && psum_out !== last_psum)
      report("CHECK", $sformatf("tile row %0d hold: psum_out changed from 0x%0h to 0x%0h with no symbol taken",
                                n, last_psum, psum_out));

    quiet = 1'b1;
    for (int k = n - 4; k <= n - 2; k++)
      if (history_event(k))
        quiet = 1'b0;
    if (quiet && hist_out !== last_hist)
      report("CHECK", $sformatf("tile row %0d hold: hist_out changed from 0x%0h to 0x%0h with no delayed symbol taken",
                                n, last_hist, hist_out));

    quiet = 1'b1;
    for (int k = n - 4; k <= n - 2; k++)
      if (read_event(k))
        quiet = 1'b0;
    if (quiet && coef_rdata !== last_rdata)
      report("CHECK", $sformatf("tile row %0d hold: coef_rdata changed from 0x%0h to 0x%0h with no read",
                                n, last_rdata, coef_rdata));
  endtask

  task automatic run_rows();
    longint now_ps = 0;
    longint target_ps;
    logic [191:0] row;

    for (int n = 0; n < count; n++) begin
      row = rows[n + 1];

      target_ps = (n == 0) ? 0 : 1000 + (longint'(n) - 1) * period_ps + 100;
      if (target_ps > now_ps)
        #((target_ps - now_ps) * 1ps);
      now_ps = target_ps;
      rst_n = row[0];
      sym_in_valid = row[1];
      sym_in = row[17:2];
      dsym_in_valid = row[18];
      dsym_in = row[34:19];
      err_in_valid = row[35];
      err_in_sign = row[36];
      cfg_enable = row[37];
      cfg_pair = row[39:38];
      cfg_first = row[40];
      cfg_last = row[41];
      cfg_step = row[55:42];
      cfg_freeze = row[56];
      coef_sel = row[57];
      coef_wr = row[58];
      coef_tap = row[64:59];
      coef_wdata = row[82:65];
      psum_in = row[108:83];
      hist_in = row[113:109];

      target_ps = 1000 + longint'(n) * period_ps - 100;
      #((target_ps - now_ps) * 1ps);
      now_ps = target_ps;
      check_row(n);
      last_psum = psum_out;
      last_hist = hist_out;
      last_rdata = coef_rdata;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      stop_fail("no +test given");
    if (!$value$plusargs("period_ns=%f", period_ns))
      stop_fail("no +period_ns given");
    period_ps = int'($floor(period_ns * 1000.0 + 0.5));
    if (period_ps < 400)
      stop_fail($sformatf("period of %0d ps is too short for the drive and compare offsets", period_ps));

    load_file();
    $display("test %s: %0d tile rows, clk_core %0d ps", test, count, period_ps);

    fork
      run_clock();
      run_watchdog();
    join_none
    run_rows();

    if (checked_rows == 0)
      stop_fail("no row had its check bit set");
    if (errors > 0)
      stop_fail($sformatf("%0d errors", errors));
    $display("BENCH PASS");
    $finish;
  end

endmodule
