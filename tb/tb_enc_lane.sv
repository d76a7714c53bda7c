`timescale 1ns/1ps

module tb_enc_lane;

  localparam int CORE_DEPTH = 1 << 20;
  localparam int APB_DEPTH = 1 << 17;
  localparam int PCLK_PS = 8000;
  localparam int ERROR_LIMIT = 10;
  localparam int WINDOW = 256;

  // both resets start high, so that row 0 asserts them with an edge at time 0
  // and the asynchronous resets act before the first clock edge
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic [15:0] tx_sym = '0;
  logic        tx_sym_valid = 1'b0;
  logic [11:0] rx_sample = '0;
  logic        rx_sample_valid = 1'b0;
  logic        err_sign = 1'b0;
  logic        err_valid = 1'b0;
  logic [11:0] out_sample;
  logic        out_sample_valid;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  enc_lane dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .tx_sym           (tx_sym),
    .tx_sym_valid     (tx_sym_valid),
    .rx_sample        (rx_sample),
    .rx_sample_valid  (rx_sample_valid),
    .err_sign         (err_sign),
    .err_valid        (err_valid),
    .out_sample       (out_sample),
    .out_sample_valid (out_sample_valid),
    .pclk             (pclk),
    .presetn          (presetn),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  string test;
  string cases [$];
  string name;
  real   period_ns;
  int    period_ps;
  int    presetn_ps;
  bit    adapt_run;
  real   min_initial;
  real   max_residual;

  // every case starts at a multiple of both clock periods, so that it meets the
  // clocks in the phase that the model assumed
  longint base_ps = 0;
  longint deadline_ps = 0;

  // the first word of each file is the row count, so row n sits at index n + 1
  logic [63:0] core_rows [0:CORE_DEPTH];
  logic [95:0] apb_rows [0:APB_DEPTH];
  int core_count;
  int apb_count;
  int core_first_reset = -1;
  int apb_first_reset = -1;

  int errors = 0;
  int error_limit;
  int checked_rows = 0;
  int valid_count = 0;
  int first_valid_row = -1;
  int last_valid_row = -1;
  longint run_valid_count = 0;
  longint run_valid_rows = 0;
  int adapt_count = 0;
  longint first_sum = 0;
  longint residual_ring [WINDOW];
  logic [11:0] last_sample = '0;
  bit core_done = 1'b0;
  // PREADY as a master sees it at the start of its output budget, 3,200 ps before the
  // edge (the functional constraints' output delay of the APB outputs)
  localparam int BUDGET_PS = 3200;
  logic budget_pready;
  bit apb_done = 1'b0;

  // SUM_ENABLE and the applied image, as far as the ports show them
  localparam int SUM_ENABLE_WORD = 12;

  logic [15:0] sum_register;
  logic [15:0] apply_value;
  logic [15:0] image_value;
  bit          apply_open;
  bit          image_known;
  longint      image_since_ps;

  // handshake events seen at the ports
  localparam int APPLY_WORD = 6;
  localparam int COEF_CMD_WORD = 10;
  localparam int FIRST_CYCLE = -1;
  localparam int CYCLES = 8;

  longint request_time [$];
  bit     request_coef [$];
  int     request_row [$];
  bit     request_hit [$];
  longint done_time [$];
  bit     done_coef [$];
  longint core_reset_time [$];
  int     core_reset_row [$];
  longint apb_reset_time [$];
  int     apb_reset_row [$];
  bit [15:0] position_hits [3][2][CYCLES];

  task automatic stop_fail(input string reason);
    $display("BENCH FAIL %s: %s", name, reason);
    $error("test %s failed", test);
    $finish;
  endtask

  task automatic report(input string kind, input string message);
    errors++;
    if (errors <= error_limit)
      $display("%s %s %s", kind, name, message);
    if (errors == error_limit)
      stop_fail($sformatf("%0d errors, stopped", errors));
  endtask

  task automatic compare(input string where, input int row, input string signal,
                         input logic [31:0] expected, input logic [31:0] got);
    if (got !== expected)
      report("MISMATCH", $sformatf("%s row %0d %s expected 0x%0h got 0x%0h", where, row, signal, expected, got));
  endtask

  // reset history from the stimulus
  function automatic bit core_high(input int first, input int last);
    if (first < 0)
      return 1'b0;
    for (int n = first; n <= last; n++)
      if (!core_rows[n + 1][0])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit core_low(input int first, input int last);
    if (first < 0)
      return 1'b0;
    for (int n = first; n <= last; n++)
      if (core_rows[n + 1][0])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit apb_high(input int first, input int last);
    if (first < 0)
      return 1'b0;
    for (int m = first; m <= last; m++)
      if (!apb_rows[m + 1][0])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit apb_low(input int first, input int last);
    if (first < 0)
      return 1'b0;
    for (int m = first; m <= last; m++)
      if (apb_rows[m + 1][0])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic load_files();
    string folder;
    int handle;

    folder = {"tests/cases/", name};
    foreach (core_rows[i])
      core_rows[i] = '1;
    foreach (apb_rows[i])
      apb_rows[i] = '1;

    handle = $fopen({folder, "/core.hex"}, "r");
    if (handle == 0)
      stop_fail({"cannot open ", folder, "/core.hex"});
    $fclose(handle);
    handle = $fopen({folder, "/apb.hex"}, "r");
    if (handle == 0)
      stop_fail({"cannot open ", folder, "/apb.hex"});
    $fclose(handle);

    $readmemh({folder, "/core.hex"}, core_rows);
    $readmemh({folder, "/apb.hex"}, apb_rows);
    core_count = int'(core_rows[0]);
    apb_count = int'(apb_rows[0]);
    core_first_reset = -1;
    apb_first_reset = -1;
    if (core_rows[0] == '1 || core_count < 1 || core_count >= CORE_DEPTH)
      stop_fail($sformatf("core.hex row count 0x%0h out of range", core_rows[0]));
    if (apb_rows[0] == '1 || apb_count < 1 || apb_count >= APB_DEPTH)
      stop_fail($sformatf("apb.hex row count 0x%0h out of range", apb_rows[0]));

    // rows left at all ones were missing from the file
    if (core_rows[core_count + 1] !== '1)
      stop_fail("core.hex holds more rows than its count");
    if (apb_rows[apb_count + 1] !== '1)
      stop_fail("apb.hex holds more rows than its count");
    for (int n = 0; n < core_count; n++) begin
      if (core_rows[n + 1][62:61] != 0 || core_rows[n + 1][47:33] != 0)
        stop_fail($sformatf("core.hex row %0d malformed or missing", n));
      if (core_first_reset < 0 && !core_rows[n + 1][0])
        core_first_reset = n;
    end
    for (int m = 0; m < apb_count; m++) begin
      if (apb_rows[m + 1][95:83] != 0)
        stop_fail($sformatf("apb.hex row %0d malformed or missing", m));
      if (apb_first_reset < 0 && !apb_rows[m + 1][0])
        apb_first_reset = m;
    end
  endtask

  // clocks
  task automatic run_core_clock();
    #(1000 * 1ps);
    forever begin
      clk_core = 1'b1;
      #((period_ps / 2) * 1ps);
      clk_core = 1'b0;
      #((period_ps - period_ps / 2) * 1ps);
    end
  endtask

  task automatic run_pclk();
    #(3000 * 1ps);
    forever begin
      pclk = 1'b1;
      #((PCLK_PS / 2) * 1ps);
      pclk = 1'b0;
      #((PCLK_PS / 2) * 1ps);
    end
  endtask

  task automatic run_watchdog();
    longint watch_ps = 0;

    forever begin
      #(100000 * 1ps);
      watch_ps += 100000;
      if (watch_ps > deadline_ps)
        stop_fail("watchdog expired before the last row was checked");
    end
  endtask

  function automatic longint core_edge_ps(input int n);
    return base_ps + 1000 + longint'(n) * period_ps;
  endfunction

  task automatic check_core(input int n);
    logic [63:0] row;
    bit expected_valid;

    row = core_rows[n + 1];

    // model comparison
    if (row[63]) begin
      checked_rows++;
      compare("core", n, "out_sample_valid", 32'(row[48]), 32'(out_sample_valid));
      compare("core", n, "out_sample", 32'(row[60:49]), 32'(out_sample));
      if (row[48] && out_sample_valid) begin
        valid_count++;
        if (first_valid_row < 0)
          first_valid_row = n;
        last_valid_row = n;
      end
    end

    if (core_first_reset < 0 || n <= core_first_reset)
      return;

    // a sample taken at edge n - 8 is output in row n, and the port takes
    // nothing until three edges after the reset release
    if (n - 8 > core_first_reset && core_high(n - 8, n)) begin
      expected_valid = core_rows[n - 7][18] && core_high(n - 11, n - 9);
      if (out_sample_valid !== expected_valid)
        report("CHECK", $sformatf("core row %0d latency: out_sample_valid expected %0d got %0d (row %0d rx_sample_valid %0d)",
                                  n, expected_valid, out_sample_valid, n - 8, core_rows[n - 7][18]));
    end

    // output in reset
    if (core_low(n - 2, n)) begin
      if (out_sample_valid !== 1'b0)
        report("CHECK", $sformatf("core row %0d in reset: out_sample_valid expected 0 got %0d", n, out_sample_valid));
      if (out_sample !== '0)
        report("CHECK", $sformatf("core row %0d in reset: out_sample expected 0x0 got 0x%0h", n, out_sample));
    end

    // hold while not valid
    if (n - 2 > core_first_reset && core_high(n - 2, n) && out_sample_valid === 1'b0
        && out_sample !== last_sample)
      report("CHECK", $sformatf("core row %0d hold: out_sample changed from 0x%0h to 0x%0h without out_sample_valid",
                                n, last_sample, out_sample));

    // with every SUM_ENABLE bit clear the filter sum is zero, so the sample passes unchanged
    if (image_known && image_value == '0 && n - 8 > core_first_reset && core_high(n - 11, n)
        && core_edge_ps(n - 8) >= image_since_ps && out_sample_valid === 1'b1
        && out_sample !== core_rows[n - 7][30:19])
      report("CHECK", $sformatf("core row %0d pass-through: out_sample expected 0x%0h (row %0d rx_sample) got 0x%0h",
                                n, core_rows[n - 7][30:19], n - 8, out_sample));

    // residual echo
    if (adapt_run && n - 2 > core_first_reset && core_high(n - 2, n) && out_sample_valid === 1'b1) begin
      longint magnitude;

      magnitude = $signed(out_sample) < 0 ? -longint'($signed(out_sample)) : longint'($signed(out_sample));
      if (adapt_count < WINDOW)
        first_sum += magnitude;
      residual_ring[adapt_count % WINDOW] = magnitude;
      adapt_count++;
    end
  endtask

  task automatic run_core();
    longint now_ps = base_ps;
    longint target_ps;
    logic [63:0] row;

    for (int n = 0; n < core_count; n++) begin
      row = core_rows[n + 1];

      target_ps = (n == 0) ? base_ps : core_edge_ps(n - 1) + 100;
      if (target_ps > now_ps)
        #((target_ps - now_ps) * 1ps);
      now_ps = target_ps;
      if (rst_core_n && !row[0]) begin
        core_reset_time.push_back(target_ps);
        core_reset_row.push_back(n);
      end
      if (!row[0]) begin
        apply_open = 1'b0;
        image_known = 1'b0;
      end
      rst_core_n = row[0];
      tx_sym_valid = row[1];
      tx_sym = row[17:2];
      rx_sample_valid = row[18];
      rx_sample = row[30:19];
      err_valid = row[31];
      err_sign = row[32];

      target_ps = core_edge_ps(n) - 100;
      #((target_ps - now_ps) * 1ps);
      now_ps = target_ps;
      check_core(n);
      last_sample = out_sample;
    end
  endtask

  task automatic check_apb(input int m);
    logic [95:0] row;
    bit access;

    row = apb_rows[m + 1];

    // model comparison
    if (row[48]) begin
      checked_rows++;
      compare("apb", m, "pready", 32'(row[81]), 32'(pready));
      compare("apb", m, "pready 3200 ps before the edge", 32'(row[81]), 32'(budget_pready));
      compare("apb", m, "pslverr", 32'(row[82]), 32'(pslverr));
      compare("apb", m, "prdata", row[80:49], prdata);
    end

    // request writes and completed handshakes
    // a transfer that completes at this edge acts on the registers as they were before
    // it, even in a row with presetn low; the reset follows at a later edge
    access = row[1] && row[2];
    if (access && pready === 1'b1 && pslverr === 1'b0) begin
      if (row[3] && row[15:6] == SUM_ENABLE_WORD)
        sum_register = row[31:16];
      if (row[3] && row[16] && row[15:6] == APPLY_WORD) begin
        apply_open = 1'b1;
        apply_value = sum_register;
        image_known = 1'b0;
      end
      if (!row[3] && row[15:6] == APPLY_WORD && prdata[0] === 1'b0 && apply_open) begin
        apply_open = 1'b0;
        image_known = 1'b1;
        image_value = apply_value;
        image_since_ps = base_ps + 3000 + longint'(m) * PCLK_PS;
      end
      if (!row[3] && row[15:6] == SUM_ENABLE_WORD && apb_high(m - 4, m) && prdata !== {16'h0, sum_register})
        report("CHECK", $sformatf("apb row %0d SUM_ENABLE read 0x%0h, last written 0x%0h", m, prdata, sum_register));
      if (row[3] && row[16] && (row[15:6] == APPLY_WORD || row[15:6] == COEF_CMD_WORD)) begin
        request_time.push_back(base_ps + 3000 + longint'(m) * PCLK_PS);
        request_coef.push_back(row[15:6] == COEF_CMD_WORD);
        request_row.push_back(m);
        request_hit.push_back(1'b0);
      end
      if (!row[3] && row[15:6] == APPLY_WORD && prdata[0] === 1'b0) begin
        done_time.push_back(base_ps + 3000 + longint'(m) * PCLK_PS);
        done_coef.push_back(1'b0);
      end
      if (!row[3] && row[15:6] == COEF_CMD_WORD && prdata[8] === 1'b0) begin
        done_time.push_back(base_ps + 3000 + longint'(m) * PCLK_PS);
        done_coef.push_back(1'b1);
      end
    end
    if (!row[0]) begin
      sum_register = 16'hFFFF;
      if (apply_open)
        image_known = 1'b0;
      apply_open = 1'b0;
    end

    if (apb_first_reset < 0 || m <= apb_first_reset)
      return;

    // pready against presetn: the registered reset decides it at each edge, so it holds
    // within the master's output budget; it is high at the first edge after a fall (the
    // bench drives presetn at least 1 ps after an edge, after the registered reset has
    // sampled), low from the second, and low at the first three edges after the rise
    if (row[48] && budget_pready !== pready)
      report("CHECK", $sformatf("apb row %0d pready changed within the output budget, %0d then %0d",
                                m, budget_pready, pready));
    if (apb_high(m - 3, m) && pready !== 1'b1)
      report("CHECK", $sformatf("apb row %0d pready low although presetn has been high for four cycles", m));
    if (apb_high(m - 4, m - 1) && apb_low(m, m) && pready !== 1'b1)
      report("CHECK", $sformatf("apb row %0d pready low at the first edge after presetn fell", m));
    if (apb_low(m - 1, m) && pready !== 1'b0)
      report("CHECK", $sformatf("apb row %0d pready high while presetn has been low since the edge before", m));
    if (apb_low(m - 3, m - 3) && apb_high(m - 2, m) && pready !== 1'b0)
      report("CHECK", $sformatf("apb row %0d pready high at the third edge after presetn rose", m));

    // outputs outside the access phase
    if (!access && pslverr !== 1'b0)
      report("CHECK", $sformatf("apb row %0d pslverr high outside an access phase", m));
    if (!(access && !row[3]) && prdata !== '0)
      report("CHECK", $sformatf("apb row %0d prdata 0x%0h outside the access phase of a read", m, prdata));
  endtask

  task automatic drive_presetn(input int m, input logic level, input longint time_ps);
    if (presetn && !level) begin
      apb_reset_time.push_back(time_ps);
      apb_reset_row.push_back(m);
    end
    presetn = level;
  endtask

  task automatic run_apb();
    longint now_ps = base_ps;
    longint target_ps;
    logic [95:0] row;

    for (int m = 0; m < apb_count; m++) begin
      longint reset_ps;
      longint budget_ps;

      row = apb_rows[m + 1];

      // presetn may be driven at its own time after the edge (+presetn_ps), before or
      // after the other inputs
      target_ps = (m == 0) ? base_ps : base_ps + 3000 + (longint'(m) - 1) * PCLK_PS + 100;
      reset_ps = (m == 0) ? base_ps : base_ps + 3000 + (longint'(m) - 1) * PCLK_PS + presetn_ps;
      if (reset_ps < target_ps) begin
        if (reset_ps > now_ps)
          #((reset_ps - now_ps) * 1ps);
        now_ps = reset_ps;
        drive_presetn(m, row[0], reset_ps);
      end
      if (target_ps > now_ps)
        #((target_ps - now_ps) * 1ps);
      now_ps = target_ps;
      if (reset_ps == target_ps)
        drive_presetn(m, row[0], target_ps);
      psel = row[1];
      penable = row[2];
      pwrite = row[3];
      paddr = row[15:4];
      pwdata = row[47:16];
      // the master's sample of PREADY at the start of its budget, before or after a
      // presetn driven late in the cycle
      budget_ps = base_ps + 3000 + longint'(m) * PCLK_PS - BUDGET_PS;
      if (reset_ps > target_ps && reset_ps <= budget_ps) begin
        #((reset_ps - now_ps) * 1ps);
        now_ps = reset_ps;
        drive_presetn(m, row[0], reset_ps);
      end
      if (budget_ps > now_ps) begin
        #((budget_ps - now_ps) * 1ps);
        now_ps = budget_ps;
      end
      budget_pready = pready;
      if (reset_ps > budget_ps) begin
        #((reset_ps - now_ps) * 1ps);
        now_ps = reset_ps;
        drive_presetn(m, row[0], reset_ps);
      end

      target_ps = base_ps + 3000 + longint'(m) * PCLK_PS - 100;
      #((target_ps - now_ps) * 1ps);
      now_ps = target_ps;
      check_apb(m);
    end
  endtask

  // reset positions in the handshakes
  function automatic longint core_edges_until(input longint time_ps);
    return time_ps < 1000 ? 0 : (time_ps - 1000) / period_ps + 1;
  endfunction

  function automatic longint pclk_edges_until(input longint time_ps);
    return time_ps < 3000 ? 0 : (time_ps - 3000) / PCLK_PS + 1;
  endfunction

  // positions count from the pclk edge that raises the request: a reset asserted
  // between pclk edges k and k + 1 after it lies in pclk cycle k (-1 before it), and
  // a core reset is placed by its first clk_core edge under reset, numbered within
  // the pclk cycle that holds that edge
  function automatic int pclk_cycle(input longint request_ps, input longint time_ps);
    if (time_ps <= request_ps)
      return -1;
    return int'(pclk_edges_until(time_ps - 1) - pclk_edges_until(request_ps));
  endfunction

  function automatic longint first_core_edge(input longint time_ps);
    return 1000 + core_edges_until(time_ps) * period_ps;
  endfunction

  function automatic string core_position(input longint request_ps, input longint time_ps,
                                          output int cycle, output int core);
    longint edge_ps;

    edge_ps = first_core_edge(time_ps);
    cycle = pclk_cycle(request_ps, edge_ps);
    core = int'(core_edges_until(edge_ps) - core_edges_until(request_ps + longint'(cycle) * PCLK_PS));
    return $sformatf("pclk cycle %0d, first under reset at clk_core edge %0d of the cycle", cycle, core);
  endfunction

  // the handshake that a reset meets, from the first edge under reset: the last
  // request written up to one pclk cycle later, not yet hit and not seen complete
  function automatic int handshake_at(input longint time_ps);
    int found;

    found = -1;
    foreach (request_time[i])
      if (request_time[i] < time_ps + PCLK_PS)
        found = i;
    if (found < 0 || request_hit[found])
      return -1;
    foreach (done_time[i])
      if (done_coef[i] == request_coef[found] && done_time[i] > request_time[found] && done_time[i] < time_ps)
        return -1;
    return found;
  endfunction

  task automatic report_resets();
    string names [3] = '{"rst_core_n", "presetn", "both"};
    string kinds [2] = '{"apply", "coef"};
    int partner [$];
    int apb_used [$];

    foreach (apb_reset_time[j])
      apb_used.push_back(0);

    // a presetn assertion within one pclk cycle of a core one makes a pair
    foreach (core_reset_time[i]) begin
      int pair;

      pair = -1;
      foreach (apb_reset_time[j])
        if (pair < 0 && !apb_used[j] && apb_reset_time[j] > core_reset_time[i] - PCLK_PS
            && apb_reset_time[j] < core_reset_time[i] + PCLK_PS)
          pair = j;
      if (pair >= 0)
        apb_used[pair] = 1;
      partner.push_back(pair);
    end

    foreach (core_reset_time[i]) begin
      longint first_ps;
      int kind;
      int found;
      int cycle;
      int core;
      string where;

      kind = partner[i] < 0 ? 0 : 2;
      first_ps = first_core_edge(core_reset_time[i]);
      if (kind == 2 && apb_reset_time[partner[i]] < first_ps)
        first_ps = apb_reset_time[partner[i]];
      found = handshake_at(first_ps);
      where = kind == 2 ? $sformatf("both (presetn at pclk row %0d, rst_core_n at clk_core row %0d)",
                                    apb_reset_row[partner[i]], core_reset_row[i])
                        : $sformatf("rst_core_n at clk_core row %0d", core_reset_row[i]);
      if (found < 0) begin
        $display("RESET %s: no handshake in progress", where);
        continue;
      end
      request_hit[found] = 1'b1;
      where = {where, $sformatf(": %s handshake of pclk row %0d, ", kinds[request_coef[found]], request_row[found])};
      if (kind == 2)
        where = {where, $sformatf("presetn in pclk cycle %0d, ",
                                  pclk_cycle(request_time[found], apb_reset_time[partner[i]]))};
      where = {where, "rst_core_n in ", core_position(request_time[found], core_reset_time[i], cycle, core)};
      $display("RESET %s", where);
      if (cycle - FIRST_CYCLE < CYCLES && core < 16)
        position_hits[kind][request_coef[found]][cycle - FIRST_CYCLE][core] = 1'b1;
    end

    foreach (apb_reset_time[j]) begin
      int found;
      int cycle;

      if (apb_used[j])
        continue;
      found = handshake_at(apb_reset_time[j]);
      if (found < 0) begin
        $display("RESET presetn at pclk row %0d: no handshake in progress", apb_reset_row[j]);
        continue;
      end
      request_hit[found] = 1'b1;
      cycle = pclk_cycle(request_time[found], apb_reset_time[j]);
      $display("RESET presetn at pclk row %0d: %s handshake of pclk row %0d, presetn in pclk cycle %0d",
               apb_reset_row[j], kinds[request_coef[found]], request_row[found], cycle);
      if (cycle - FIRST_CYCLE < CYCLES)
        position_hits[1][request_coef[found]][cycle - FIRST_CYCLE][0] = 1'b1;
    end

    // one line for each reset, handshake and pclk cycle, listing the clk_core edges hit
    foreach (position_hits[kind, handshake, cycle]) begin
      string cores;

      if (position_hits[kind][handshake][cycle] == '0)
        continue;
      cores = "";
      for (int core = 1; core < 16; core++)
        if (position_hits[kind][handshake][cycle][core])
          cores = {cores, $sformatf(" %0d", core)};
      if (kind == 1)
        $display("HITS presetn %s pclk cycle %0d", kinds[handshake], cycle + FIRST_CYCLE);
      else
        $display("HITS %s %s pclk cycle %0d: clk_core edges%s", names[kind], kinds[handshake],
                 cycle + FIRST_CYCLE, cores);
    end
  endtask

  task automatic case_checks();
    real residual_first;
    real residual_last;
    longint last_sum = 0;

    if (checked_rows == 0)
      stop_fail("no row had its check bit set");

    report_resets();

    if (valid_count > 0) begin
      run_valid_count += valid_count;
      run_valid_rows += last_valid_row - first_valid_row + 1;
    end else if (name == "workload") begin
      stop_fail("no valid output was checked");
    end

    if (adapt_run) begin
      if (adapt_count < 2 * WINDOW)
        stop_fail($sformatf("only %0d valid outputs, %0d needed for the residual", adapt_count, 2 * WINDOW));
      for (int i = 0; i < WINDOW; i++)
        last_sum += residual_ring[i];
      residual_first = real'(first_sum) / WINDOW;
      residual_last = real'(last_sum) / WINDOW;
      $display("FIGURE residual_first %.2f", residual_first);
      $display("FIGURE residual_last %.2f", residual_last);
      if (residual_first < min_initial)
        report("CHECK", $sformatf("residual of the first %0d outputs %.2f below %.2f", WINDOW, residual_first, min_initial));
      if (residual_last > max_residual)
        report("CHECK", $sformatf("residual of the last %0d outputs %.2f above %.2f", WINDOW, residual_last, max_residual));
    end
  endtask

  // per-case state
  task automatic start_case();
    checked_rows = 0;
    valid_count = 0;
    first_valid_row = -1;
    last_valid_row = -1;
    adapt_count = 0;
    first_sum = 0;
    last_sample = '0;
    request_time.delete();
    request_coef.delete();
    request_row.delete();
    request_hit.delete();
    done_time.delete();
    done_coef.delete();
    core_reset_time.delete();
    core_reset_row.delete();
    apb_reset_time.delete();
    apb_reset_row.delete();
    foreach (position_hits[kind, handshake, cycle])
      position_hits[kind][handshake][cycle] = '0;
    sum_register = 16'hFFFF;
    apply_open = 1'b0;
    image_known = 1'b0;
    adapt_run = name.len() > 6 && name.substr(0, 5) == "adapt_";
  endtask

  task automatic split_cases();
    int first;

    first = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        if (i > first)
          cases.push_back(test.substr(first, i - 1));
        first = i + 1;
      end
  endtask

  function automatic longint common_period();
    longint a;
    longint b;
    longint rest;

    a = period_ps;
    b = PCLK_PS;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return longint'(period_ps) / a * PCLK_PS;
  endfunction

  // $realtime comes in whole ns under Verilator, so the case loop takes its times from the rows
  initial begin
    longint span;
    longint last_ps;
    longint end_ps;

    if (!$value$plusargs("test=%s", test))
      stop_fail("no +test given");
    name = test;
    if (!$value$plusargs("period_ns=%f", period_ns))
      stop_fail("no +period_ns given");
    period_ps = int'($floor(period_ns * 1000.0 + 0.5));
    // +error_limit raises the number of errors after which a run stops, for a diagnosis
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = ERROR_LIMIT;
    if (!$value$plusargs("presetn_ps=%d", presetn_ps))
      presetn_ps = 100;
    if (presetn_ps < 1 || presetn_ps > PCLK_PS - 200)
      stop_fail($sformatf("+presetn_ps=%0d is outside 1 to %0d", presetn_ps, PCLK_PS - 200));
    if (period_ps < 400)
      stop_fail($sformatf("period of %0d ps is too short for the drive and compare offsets", period_ps));
    split_cases();
    if (cases.size() == 0)
      stop_fail("no case named in +test");
    span = common_period();

    fork
      run_core_clock();
      run_pclk();
      run_watchdog();
    join_none

    foreach (cases[k]) begin
      name = cases[k];
      start_case();
      if (adapt_run) begin
        if (!$value$plusargs("min_initial=%f", min_initial))
          stop_fail("adaptation run without +min_initial");
        if (!$value$plusargs("max_residual=%f", max_residual))
          stop_fail("adaptation run without +max_residual");
      end
      if (k > 0)
        base_ps = (end_ps / span + 1) * span;
      load_files();
      last_ps = 1000 + longint'(core_count) * period_ps;
      if (3000 + longint'(apb_count) * PCLK_PS > last_ps)
        last_ps = 3000 + longint'(apb_count) * PCLK_PS;
      deadline_ps = base_ps + last_ps + 100000;
      $display("test %s: %0d core rows, %0d apb rows, clk_core %0d ps, from %0d ps", name, core_count, apb_count,
               period_ps, base_ps);
      if (k > 0)
        #((base_ps - end_ps) * 1ps);

      core_done = 1'b0;
      apb_done = 1'b0;
      fork
        begin
          run_core();
          core_done = 1'b1;
        end
        begin
          run_apb();
          apb_done = 1'b1;
        end
      join_none
      wait (core_done && apb_done);
      end_ps = core_edge_ps(core_count - 1) - 100;
      if (base_ps + 3000 + longint'(apb_count - 1) * PCLK_PS - 100 > end_ps)
        end_ps = base_ps + 3000 + longint'(apb_count - 1) * PCLK_PS - 100;
      case_checks();

      // idle inputs until the next case asserts both resets
      tx_sym_valid = 1'b0;
      rx_sample_valid = 1'b0;
      err_valid = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
    end

    name = test;
    if (run_valid_count > 0)
      $display("FIGURE msym_per_s %.1f", real'(run_valid_count) * 1.0e6 / (real'(run_valid_rows) * period_ps));
    if (errors > 0)
      stop_fail($sformatf("%0d errors", errors));
    $display("BENCH PASS");
    $finish;
  end

endmodule
