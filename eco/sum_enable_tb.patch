--- a/design.json
+++ b/design.json
@@ -57,12 +57,12 @@
       "+test=adapt_full +min_initial=60 +max_residual=12",
       "+test=adapt_gap +min_initial=60 +max_residual=12",
       "+test=adapt_sparse +min_initial=60 +max_residual=12",
-      "+test=reset_core",
-      "+test=reset_apb",
+      "+test=reset_core,reset_core_sum",
+      "+test=reset_apb,reset_apb_sum",
       "+test=reset_both",
-      "+test=coef",
-      "+test=config",
-      "+test=random_map"
+      "+test=coef_sum",
+      "+test=config,sum_enable",
+      "+test=random_map,random_map_sum"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -24,13 +24,21 @@
 ``tests/cases/tile_NAME/tile.hex``, and the prefix may be given or left out. The
 adaptation runs also need ``+min_initial`` and ``+max_residual``.
 
+The tool allows twelve runs of a bench, so from release 1.1 the top bench also
+takes a list of cases (``+test=config,sum_enable``) and plays them one after the
+other in one simulation. The clocks run on, and each case starts at a multiple of
+both clock periods (7,528 ns at 941 ps), so it meets the clocks in the same phase
+as a run of its own. Each case starts with both resets asserted, as every vector
+file does, and gets its own checks, ``RESET`` and ``HITS`` lines and watchdog. The
+throughput figure covers the valid outputs of all cases of the run.
+
 The tool keeps the build and each run's command line beside its log, under
 ``build/signoff/NAME/bench/`` (for example ``run.test=workload.log.cmd``), so one
 run can be repeated from the project root without the others. The RTL instantiates
 kit cells, and the build uses the cell models that the tool writes into the same
 folder.
 
-A run ends with ``BENCH PASS``. On an error it prints the run, the row (the
+A run ends with ``BENCH PASS``. On an error it prints the case, the row (the
 ``clk_core`` or ``pclk`` edge number), the signal and the expected and actual
 values, and after ten errors it stops with ``BENCH FAIL`` and ``$error``. A
 watchdog ends the run with ``BENCH FAIL`` if simulated time passes 100 ns beyond
@@ -39,37 +47,57 @@
 Runs
 ----
 
-The runs are named after their folders in ``tests/cases/``, where the vector
+The cases are named after their folders in ``tests/cases/``, where the vector
 files and their contents are described.
 
-================  =====  ===========================================================
-run               bench  stimulus
-================  =====  ===========================================================
-``workload``      top    full load on the default map, the throughput and power run
-``idle``          top    about 1,850 cycles without any valid input
-``partial``       top    8 tiles enabled, inputs valid in about one cycle in five
-``adapt_full``    top    closed-loop adaptation from zero coefficients, every cycle
-``adapt_gap``     top    the same with 64 of 85 cycles valid
-``adapt_sparse``  top    the same with one cycle in five valid
-``reset_core``    top    ``rst_core_n`` alone in mid-traffic, in every ``clk_core`` cycle of
-                         both handshakes
-``reset_apb``     top    ``presetn`` alone in mid-traffic, in every ``pclk`` cycle of both
-                         handshakes
-``reset_both``    top    both resets together, in every ``clk_core`` cycle of both
-                         handshakes
-``coef``          top    coefficient access and its error cases, then a write and two
-                         read-backs of every tap of every tile
-``config``        top    applies in mid-traffic and independent input valids
-``random_map``    top    random filter maps applied in mid-traffic
-``tile_stream``   tile   the multiply-add chain at several valid rates
-``tile_update``   tile   the LMS update at every step size, history and saturation
-``tile_access``   tile   coefficient reads and writes against updates
-``tile_enable``   tile   enable pulses and the clearing cycle
-``tile_reset``    tile   short ``rst_n`` pulses in mid-traffic
-================  =====  ===========================================================
+==================  =====  ===========================================================
+case                bench  stimulus
+==================  =====  ===========================================================
+``workload``        top    full load on the default map, the throughput and power run
+``idle``            top    about 1,850 cycles without any valid input
+``partial``         top    8 tiles enabled, inputs valid in about one cycle in five
+``adapt_full``      top    closed-loop adaptation from zero coefficients, every cycle
+``adapt_gap``       top    the same with 64 of 85 cycles valid
+``adapt_sparse``    top    the same with one cycle in five valid
+``reset_core``      top    ``rst_core_n`` alone in mid-traffic, in every ``clk_core`` cycle of
+                           both handshakes
+``reset_apb``       top    ``presetn`` alone in mid-traffic, in every ``pclk`` cycle of both
+                           handshakes
+``reset_both``      top    both resets together, in every ``clk_core`` cycle of both
+                           handshakes
+``coef``            top    coefficient access and its error cases, then a write and two
+                           read-backs of every tap of every tile (release 1.0 only)
+``config``          top    applies in mid-traffic and independent input valids
+``random_map``      top    random filter maps applied in mid-traffic
+``coef_sum``        top    ``coef`` on the release 1.1 register map, with SUM_ENABLE read
+                           at its reset value and 0x034 as the unmapped address
+``sum_enable``      top    SUM_ENABLE: reset value, each filter left out alone, bits of
+                           tiles that start no filter, every filter out and in at once,
+                           a write while an apply is pending, a filter left out while
+                           adapting, put back with FREEZE cleared in the same apply and
+                           in a later one, and the partial sums that tiles 13 and 6
+                           hold when they are enabled again in mid-traffic
+``random_map_sum``  top    random maps with random SUM_ENABLE values, and SUM_ENABLE
+                           changed alone
+``reset_core_sum``  top    ``rst_core_n`` alone in every ``clk_core`` cycle of an apply
+                           that changes SUM_ENABLE, then six more, each with a
+                           SUM_ENABLE write ending at the first, second or third
+                           ``pclk`` edge after ``rst_core_n`` falls
+``reset_apb_sum``   top    ``presetn`` alone in every ``pclk`` cycle of an apply that
+                           changes SUM_ENABLE
+``tile_stream``     tile   the multiply-add chain at several valid rates
+``tile_update``     tile   the LMS update at every step size, history and saturation
+``tile_access``     tile   coefficient reads and writes against updates
+``tile_enable``     tile   enable pulses and the clearing cycle
+``tile_reset``      tile   short ``rst_n`` pulses in mid-traffic
+==================  =====  ===========================================================
 
 The adaptation runs are given ``+min_initial=60 +max_residual=12`` in
-``design.json``.
+``design.json``. Release 1.1 runs ``coef_sum`` in place of ``coef``, because
+SUM_ENABLE maps the address that ``coef`` expects to fail, and pairs the other new
+cases with a release 1.0 case in one run each: ``reset_core,reset_core_sum``,
+``reset_apb,reset_apb_sum``, ``config,sum_enable`` and
+``random_map,random_map_sum``.
 
 Checks
 ------
@@ -105,6 +133,16 @@
                                rows, and low after two rows of ``presetn`` low
 idle APB outputs        top    ``prdata`` is 0 outside the access phase of a read, and
                                ``pslverr`` is 0 outside an access phase
+SUM_ENABLE read         top    a read of SUM_ENABLE that ends without PSLVERR, once
+                               ``presetn`` has been high for five rows, returns bits
+                               15 to 0 of the last write that ended without PSLVERR
+                               (0xFFFF after ``presetn``), and 0 in bits 31 to 16
+pass-through            top    while the last apply that the bench saw complete
+                               (APPLY read 0) carried a SUM_ENABLE of 0, and with no
+                               reset since its request, ``out_sample`` in a valid row
+                               ``n`` equals ``rx_sample`` of row ``n - 8`` when that
+                               row lies after the completion and ``rst_core_n`` is high
+                               in rows ``n - 11`` to ``n``
 throughput              top    prints ``FIGURE msym_per_s``, the checked valid outputs
                                per microsecond from the first to the last of them
 residual                top    runs named ``adapt_*`` print ``FIGURE residual_first``
@@ -134,4 +172,4 @@
 
 A vector file is rejected when it cannot be opened, when its row count is out of
 range, or when a row is missing or has a bit set in a field that must be zero.
-A run in which no row has its check bit set fails.
+A case in which no row has its check bit set fails.
--- a/tb/tb_enc_lane.sv
+++ b/tb/tb_enc_lane.sv
@@ -63,12 +63,19 @@
   );
 
   string test;
+  string cases [$];
+  string name;
   real   period_ns;
   int    period_ps;
   bit    adapt_run;
   real   min_initial;
   real   max_residual;
 
+  // every case starts at a multiple of both clock periods, so that it meets the
+  // clocks in the phase that the model assumed
+  longint base_ps = 0;
+  longint deadline_ps = 0;
+
   // the first word of each file is the row count, so row n sits at index n + 1
   logic [63:0] core_rows [0:CORE_DEPTH];
   logic [95:0] apb_rows [0:APB_DEPTH];
@@ -82,6 +89,8 @@
   int valid_count = 0;
   int first_valid_row = -1;
   int last_valid_row = -1;
+  longint run_valid_count = 0;
+  longint run_valid_rows = 0;
   int adapt_count = 0;
   longint first_sum = 0;
   longint residual_ring [WINDOW];
@@ -89,6 +98,16 @@
   bit core_done = 1'b0;
   bit apb_done = 1'b0;
 
+  // SUM_ENABLE and the applied image, as far as the ports show them
+  localparam int SUM_ENABLE_WORD = 12;
+
+  logic [15:0] sum_register;
+  logic [15:0] apply_value;
+  logic [15:0] image_value;
+  bit          apply_open;
+  bit          image_known;
+  longint      image_since_ps;
+
   // handshake events seen at the ports
   localparam int APPLY_WORD = 6;
   localparam int COEF_CMD_WORD = 10;
@@ -108,7 +127,7 @@
   bit [15:0] position_hits [3][2][CYCLES];
 
   task automatic stop_fail(input string reason);
-    $display("BENCH FAIL %s: %s", test, reason);
+    $display("BENCH FAIL %s: %s", name, reason);
     $error("test %s failed", test);
     $finish;
   endtask
@@ -116,7 +135,7 @@
   task automatic report(input string kind, input string message);
     errors++;
     if (errors <= ERROR_LIMIT)
-      $display("%s %s %s", kind, test, message);
+      $display("%s %s %s", kind, name, message);
     if (errors == ERROR_LIMIT)
       stop_fail($sformatf("%0d errors, stopped", errors));
   endtask
@@ -168,7 +187,7 @@
     string folder;
     int handle;
 
-    folder = {"tests/cases/", test};
+    folder = {"tests/cases/", name};
     foreach (core_rows[i])
       core_rows[i] = '1;
     foreach (apb_rows[i])
@@ -187,6 +206,8 @@
     $readmemh({folder, "/apb.hex"}, apb_rows);
     core_count = int'(core_rows[0]);
     apb_count = int'(apb_rows[0]);
+    core_first_reset = -1;
+    apb_first_reset = -1;
     if (core_rows[0] == '1 || core_count < 1 || core_count >= CORE_DEPTH)
       stop_fail($sformatf("core.hex row count 0x%0h out of range", core_rows[0]));
     if (apb_rows[0] == '1 || apb_count < 1 || apb_count >= APB_DEPTH)
@@ -233,16 +254,20 @@
   endtask
 
   task automatic run_watchdog();
-    longint limit_ps;
+    longint watch_ps = 0;
 
-    limit_ps = 1000 + longint'(core_count) * period_ps;
-    if (3000 + longint'(apb_count) * PCLK_PS > limit_ps)
-      limit_ps = 3000 + longint'(apb_count) * PCLK_PS;
-    limit_ps += 100000;
-    #(limit_ps * 1ps);
-    stop_fail("watchdog expired before the last row was checked");
+    forever begin
+      #(100000 * 1ps);
+      watch_ps += 100000;
+      if (watch_ps > deadline_ps)
+        stop_fail("watchdog expired before the last row was checked");
+    end
   endtask
 
+  function automatic longint core_edge_ps(input int n);
+    return base_ps + 1000 + longint'(n) * period_ps;
+  endfunction
+
   task automatic check_core(input int n);
     logic [63:0] row;
     bit expected_valid;
@@ -288,6 +313,13 @@
       report("CHECK", $sformatf("core row %0d hold: out_sample changed from 0x%0h to 0x%0h without out_sample_valid",
                                 n, last_sample, out_sample));
 
+    // with every SUM_ENABLE bit clear the filter sum is zero, so the sample passes unchanged
+    if (image_known && image_value == '0 && n - 8 > core_first_reset && core_high(n - 11, n)
+        && core_edge_ps(n - 8) >= image_since_ps && out_sample_valid === 1'b1
+        && out_sample !== core_rows[n - 7][30:19])
+      report("CHECK", $sformatf("core row %0d pass-through: out_sample expected 0x%0h (row %0d rx_sample) got 0x%0h",
+                                n, core_rows[n - 7][30:19], n - 8, out_sample));
+
     // residual echo
     if (adapt_run && n - 2 > core_first_reset && core_high(n - 2, n) && out_sample_valid === 1'b1) begin
       longint magnitude;
@@ -301,14 +333,14 @@
   endtask
 
   task automatic run_core();
-    longint now_ps = 0;
+    longint now_ps = base_ps;
     longint target_ps;
     logic [63:0] row;
 
     for (int n = 0; n < core_count; n++) begin
       row = core_rows[n + 1];
 
-      target_ps = (n == 0) ? 0 : 1000 + (longint'(n) - 1) * period_ps + 100;
+      target_ps = (n == 0) ? base_ps : core_edge_ps(n - 1) + 100;
       if (target_ps > now_ps)
         #((target_ps - now_ps) * 1ps);
       now_ps = target_ps;
@@ -316,6 +348,10 @@
         core_reset_time.push_back(target_ps);
         core_reset_row.push_back(n);
       end
+      if (!row[0]) begin
+        apply_open = 1'b0;
+        image_known = 1'b0;
+      end
       rst_core_n = row[0];
       tx_sym_valid = row[1];
       tx_sym = row[17:2];
@@ -324,7 +360,7 @@
       err_valid = row[31];
       err_sign = row[32];
 
-      target_ps = 1000 + longint'(n) * period_ps - 100;
+      target_ps = core_edge_ps(n) - 100;
       #((target_ps - now_ps) * 1ps);
       now_ps = target_ps;
       check_core(n);
@@ -348,19 +384,40 @@
 
     // request writes and completed handshakes
     access = row[1] && row[2];
+    if (!row[0]) begin
+      sum_register = 16'hFFFF;
+      if (apply_open)
+        image_known = 1'b0;
+      apply_open = 1'b0;
+    end
     if (access && pready === 1'b1 && pslverr === 1'b0) begin
+      if (row[3] && row[15:6] == SUM_ENABLE_WORD)
+        sum_register = row[31:16];
+      if (row[3] && row[16] && row[15:6] == APPLY_WORD) begin
+        apply_open = 1'b1;
+        apply_value = sum_register;
+        image_known = 1'b0;
+      end
+      if (!row[3] && row[15:6] == APPLY_WORD && prdata[0] === 1'b0 && apply_open) begin
+        apply_open = 1'b0;
+        image_known = 1'b1;
+        image_value = apply_value;
+        image_since_ps = base_ps + 3000 + longint'(m) * PCLK_PS;
+      end
+      if (!row[3] && row[15:6] == SUM_ENABLE_WORD && apb_high(m - 4, m) && prdata !== {16'h0, sum_register})
+        report("CHECK", $sformatf("apb row %0d SUM_ENABLE read 0x%0h, last written 0x%0h", m, prdata, sum_register));
       if (row[3] && row[16] && (row[15:6] == APPLY_WORD || row[15:6] == COEF_CMD_WORD)) begin
-        request_time.push_back(3000 + longint'(m) * PCLK_PS);
+        request_time.push_back(base_ps + 3000 + longint'(m) * PCLK_PS);
         request_coef.push_back(row[15:6] == COEF_CMD_WORD);
         request_row.push_back(m);
         request_hit.push_back(1'b0);
       end
       if (!row[3] && row[15:6] == APPLY_WORD && prdata[0] === 1'b0) begin
-        done_time.push_back(3000 + longint'(m) * PCLK_PS);
+        done_time.push_back(base_ps + 3000 + longint'(m) * PCLK_PS);
         done_coef.push_back(1'b0);
       end
       if (!row[3] && row[15:6] == COEF_CMD_WORD && prdata[8] === 1'b0) begin
-        done_time.push_back(3000 + longint'(m) * PCLK_PS);
+        done_time.push_back(base_ps + 3000 + longint'(m) * PCLK_PS);
         done_coef.push_back(1'b1);
       end
     end
@@ -382,14 +439,14 @@
   endtask
 
   task automatic run_apb();
-    longint now_ps = 0;
+    longint now_ps = base_ps;
     longint target_ps;
     logic [95:0] row;
 
     for (int m = 0; m < apb_count; m++) begin
       row = apb_rows[m + 1];
 
-      target_ps = (m == 0) ? 0 : 3000 + (longint'(m) - 1) * PCLK_PS + 100;
+      target_ps = (m == 0) ? base_ps : base_ps + 3000 + (longint'(m) - 1) * PCLK_PS + 100;
       if (target_ps > now_ps)
         #((target_ps - now_ps) * 1ps);
       now_ps = target_ps;
@@ -404,7 +461,7 @@
       paddr = row[15:4];
       pwdata = row[47:16];
 
-      target_ps = 3000 + longint'(m) * PCLK_PS - 100;
+      target_ps = base_ps + 3000 + longint'(m) * PCLK_PS - 100;
       #((target_ps - now_ps) * 1ps);
       now_ps = target_ps;
       check_apb(m);
@@ -552,8 +609,7 @@
     end
   endtask
 
-  task automatic final_checks();
-    real rate;
+  task automatic case_checks();
     real residual_first;
     real residual_last;
     longint last_sum = 0;
@@ -564,9 +620,9 @@
     report_resets();
 
     if (valid_count > 0) begin
-      rate = real'(valid_count) * 1.0e6 / (real'(last_valid_row - first_valid_row + 1) * period_ps);
-      $display("FIGURE msym_per_s %.1f", rate);
-    end else if (test == "workload") begin
+      run_valid_count += valid_count;
+      run_valid_rows += last_valid_row - first_valid_row + 1;
+    end else if (name == "workload") begin
       stop_fail("no valid output was checked");
     end
 
@@ -586,42 +642,135 @@
     end
   endtask
 
+  // per-case state
+  task automatic start_case();
+    checked_rows = 0;
+    valid_count = 0;
+    first_valid_row = -1;
+    last_valid_row = -1;
+    adapt_count = 0;
+    first_sum = 0;
+    last_sample = '0;
+    request_time.delete();
+    request_coef.delete();
+    request_row.delete();
+    request_hit.delete();
+    done_time.delete();
+    done_coef.delete();
+    core_reset_time.delete();
+    core_reset_row.delete();
+    apb_reset_time.delete();
+    apb_reset_row.delete();
+    foreach (position_hits[kind, handshake, cycle])
+      position_hits[kind][handshake][cycle] = '0;
+    sum_register = 16'hFFFF;
+    apply_open = 1'b0;
+    image_known = 1'b0;
+    adapt_run = name.len() > 6 && name.substr(0, 5) == "adapt_";
+  endtask
+
+  task automatic split_cases();
+    int first;
+
+    first = 0;
+    for (int i = 0; i <= test.len(); i++)
+      if (i == test.len() || test[i] == ",") begin
+        if (i > first)
+          cases.push_back(test.substr(first, i - 1));
+        first = i + 1;
+      end
+  endtask
+
+  function automatic longint common_period();
+    longint a;
+    longint b;
+    longint rest;
+
+    a = period_ps;
+    b = PCLK_PS;
+    while (b != 0) begin
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    return longint'(period_ps) / a * PCLK_PS;
+  endfunction
+
+  // $realtime comes in whole ns under Verilator, so the case loop takes its times from the rows
   initial begin
+    longint span;
+    longint last_ps;
+    longint end_ps;
+
     if (!$value$plusargs("test=%s", test))
       stop_fail("no +test given");
+    name = test;
     if (!$value$plusargs("period_ns=%f", period_ns))
       stop_fail("no +period_ns given");
     period_ps = int'($floor(period_ns * 1000.0 + 0.5));
     if (period_ps < 400)
       stop_fail($sformatf("period of %0d ps is too short for the drive and compare offsets", period_ps));
-
-    adapt_run = test.len() > 6 && test.substr(0, 5) == "adapt_";
-    if (adapt_run) begin
-      if (!$value$plusargs("min_initial=%f", min_initial))
-        stop_fail("adaptation run without +min_initial");
-      if (!$value$plusargs("max_residual=%f", max_residual))
-        stop_fail("adaptation run without +max_residual");
-    end
-
-    load_files();
-    $display("test %s: %0d core rows, %0d apb rows, clk_core %0d ps", test, core_count, apb_count, period_ps);
+    split_cases();
+    if (cases.size() == 0)
+      stop_fail("no case named in +test");
+    span = common_period();
 
     fork
       run_core_clock();
       run_pclk();
       run_watchdog();
-      begin
-        run_core();
-        core_done = 1'b1;
-      end
-      begin
-        run_apb();
-        apb_done = 1'b1;
-      end
     join_none
-    wait (core_done && apb_done);
 
-    final_checks();
+    foreach (cases[k]) begin
+      name = cases[k];
+      start_case();
+      if (adapt_run) begin
+        if (!$value$plusargs("min_initial=%f", min_initial))
+          stop_fail("adaptation run without +min_initial");
+        if (!$value$plusargs("max_residual=%f", max_residual))
+          stop_fail("adaptation run without +max_residual");
+      end
+      if (k > 0)
+        base_ps = (end_ps / span + 1) * span;
+      load_files();
+      last_ps = 1000 + longint'(core_count) * period_ps;
+      if (3000 + longint'(apb_count) * PCLK_PS > last_ps)
+        last_ps = 3000 + longint'(apb_count) * PCLK_PS;
+      deadline_ps = base_ps + last_ps + 100000;
+      $display("test %s: %0d core rows, %0d apb rows, clk_core %0d ps, from %0d ps", name, core_count, apb_count,
+               period_ps, base_ps);
+      if (k > 0)
+        #((base_ps - end_ps) * 1ps);
+
+      core_done = 1'b0;
+      apb_done = 1'b0;
+      fork
+        begin
+          run_core();
+          core_done = 1'b1;
+        end
+        begin
+          run_apb();
+          apb_done = 1'b1;
+        end
+      join_none
+      wait (core_done && apb_done);
+      end_ps = core_edge_ps(core_count - 1) - 100;
+      if (base_ps + 3000 + longint'(apb_count - 1) * PCLK_PS - 100 > end_ps)
+        end_ps = base_ps + 3000 + longint'(apb_count - 1) * PCLK_PS - 100;
+      case_checks();
+
+      // idle inputs until the next case asserts both resets
+      tx_sym_valid = 1'b0;
+      rx_sample_valid = 1'b0;
+      err_valid = 1'b0;
+      psel = 1'b0;
+      penable = 1'b0;
+    end
+
+    name = test;
+    if (run_valid_count > 0)
+      $display("FIGURE msym_per_s %.1f", real'(run_valid_count) * 1.0e6 / (real'(run_valid_rows) * period_ps));
     if (errors > 0)
       stop_fail($sformatf("%0d errors", errors));
     $display("BENCH PASS");
