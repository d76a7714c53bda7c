module enc_apb_regs #(
  parameter int          TAPS,
  parameter logic [15:0] MAP_ENABLE,
  parameter logic [15:0] MAP_FIRST,
  parameter logic [31:0] MAP_PAIR
) (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic [15:0] tile_enable,
  output logic [15:0] tile_first,
  output logic [31:0] tile_pair,
  output logic [3:0]  step,
  output logic [5:0]  loop_delay,
  output logic        freeze,
  output logic [15:0] sum_enable,
  output logic        apply_req,
  input  logic        apply_ack,

  output logic [3:0]  coef_tile,
  output logic [5:0]  coef_tap,
  output logic [17:0] coef_wdata,
  output logic        coef_write,
  output logic        coef_req,
  input  logic        coef_ack,
  input  logic [17:0] core_rdata,

  input  logic        core_ready
);

  localparam logic [11:0] TILE_ENABLE = 12'h000;
  localparam logic [11:0] TILE_FIRST  = 12'h004;
  localparam logic [11:0] TILE_PAIR   = 12'h008;
  localparam logic [11:0] STEP        = 12'h00C;
  localparam logic [11:0] LOOP_DELAY  = 12'h010;
  localparam logic [11:0] FREEZE      = 12'h014;
  localparam logic [11:0] APPLY       = 12'h018;
  localparam logic [11:0] STATUS      = 12'h01C;
  localparam logic [11:0] COEF_ADDR   = 12'h020;
  localparam logic [11:0] COEF_WDATA  = 12'h024;
  localparam logic [11:0] COEF_CMD    = 12'h028;
  localparam logic [11:0] COEF_RDATA  = 12'h02C;
  localparam logic [11:0] SUM_ENABLE  = 12'h030;

  localparam logic [5:0]  TAP_LIMIT   = 6'(TAPS);

  // reset and synchronizers
  // presetn sets the synchronizer at once and leaves it after two pclk edges. Its
  // output is registered once (apb_reset), and that register alone decides, at each
  // pclk edge, whether the domain is in reset: every register, clock gate and request
  // of the domain and PREADY take it, and nothing else takes the synchronizer's
  // output. apb_reset rises at the first pclk edge after presetn falls (for a fall
  // within a setup time of an edge, at that edge or the next), and the registers hold
  // their reset values from the edge after it.
  logic reset_async;
  logic apb_reset;
  logic apply_ack_sync;
  logic coef_ack_sync;
  logic ready_sync;

  enc_reset_sync u_reset_sync (
    .clk       (pclk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .reset     (reset_async)
  );

  always_ff @(posedge pclk) begin
    apb_reset <= reset_async;
  end

  enc_sync u_apply_ack_sync (
    .clk (pclk),
    .d   (apply_ack),
    .q   (apply_ack_sync)
  );

  enc_sync u_coef_ack_sync (
    .clk (pclk),
    .d   (coef_ack),
    .q   (coef_ack_sync)
  );

  enc_sync u_ready_sync (
    .clk (pclk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  // core-ready tracking for the reload
  logic ready_last;
  logic ready_seen;
  logic reload;

  always_ff @(posedge pclk) begin
    ready_last <= ready_sync & !apb_reset;
    ready_seen <= (ready_seen | ready_sync) & !apb_reset;
  end

  assign reload = ready_sync & !ready_last & ready_seen;

  // the reload counts as pending in the cycle before its request rises, so
  // APPLY reads pending without a gap from a core reset to the end of the reload
  logic apply_pending;
  logic coef_busy;
  logic coef_error;
  logic [17:0] coef_rdata;

  assign apply_pending = apply_req | apply_ack_sync | !ready_sync | reload;
  assign coef_busy = coef_req | coef_ack_sync | !ready_sync;

  // address decode
  logic [9:0] word;
  logic sel_enable;
  logic sel_first;
  logic sel_pair;
  logic sel_step;
  logic sel_delay;
  logic sel_freeze;
  logic sel_sum;
  logic sel_apply;
  logic sel_status;
  logic sel_addr;
  logic sel_wdata;
  logic sel_cmd;
  logic sel_rdata;
  logic sel_config;
  logic mapped;

  assign word = paddr[11:2];
  assign sel_enable = word == TILE_ENABLE[11:2];
  assign sel_first = word == TILE_FIRST[11:2];
  assign sel_pair = word == TILE_PAIR[11:2];
  assign sel_step = word == STEP[11:2];
  assign sel_delay = word == LOOP_DELAY[11:2];
  assign sel_freeze = word == FREEZE[11:2];
  assign sel_sum = word == SUM_ENABLE[11:2];
  assign sel_apply = word == APPLY[11:2];
  assign sel_status = word == STATUS[11:2];
  assign sel_addr = word == COEF_ADDR[11:2];
  assign sel_wdata = word == COEF_WDATA[11:2];
  assign sel_cmd = word == COEF_CMD[11:2];
  assign sel_rdata = word == COEF_RDATA[11:2];
  assign sel_config = sel_enable | sel_first | sel_pair | sel_step | sel_delay | sel_freeze | sel_sum;
  assign mapped = sel_config | sel_apply | sel_status | sel_addr | sel_wdata | sel_cmd | sel_rdata;

  // read data
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (sel_enable)
      read_word[15:0] = tile_enable;
    if (sel_first)
      read_word[15:0] = tile_first;
    if (sel_pair)
      read_word = tile_pair;
    if (sel_step)
      read_word[3:0] = step;
    if (sel_delay)
      read_word[5:0] = loop_delay;
    if (sel_freeze)
      read_word[0] = freeze;
    if (sel_sum)
      read_word[15:0] = sum_enable;
    if (sel_apply)
      read_word[0] = apply_pending;
    if (sel_status)
      read_word[0] = ready_sync;
    if (sel_addr)
      read_word = {18'd0, coef_tap, 4'd0, coef_tile};
    if (sel_wdata)
      read_word[17:0] = coef_wdata;
    if (sel_cmd)
      read_word[9:8] = {coef_error, coef_busy};
    if (sel_rdata)
      read_word = {{14{coef_rdata[17]}}, coef_rdata};
  end

  // write checks
  logic write_error;

  assign write_error = !mapped
                     | (sel_config & apply_pending)
                     | (sel_step & (pwdata[3:0] > 4'd13))
                     | (sel_apply & !ready_sync)
                     | (sel_apply & pwdata[0] & apply_pending)
                     | sel_status
                     | sel_rdata
                     | ((sel_addr | sel_wdata) & coef_busy)
                     | (sel_addr & (pwdata[13:8] >= TAP_LIMIT))
                     | (sel_cmd & !ready_sync)
                     | (sel_cmd & pwdata[0] & coef_busy);

  // transfer
  logic access_phase;
  logic access;
  logic write_done;
  logic apply_start;
  logic coef_start;
  logic read_done;

  // PREADY is the inverse of apb_reset, so it changes only just after a pclk edge and
  // a master sees the same level anywhere within its output budget. A transfer
  // completes at an edge exactly when apb_reset is low before it, and then the register
  // file carries it out: the register write, and the request of an APPLY or COEF_CMD
  // write, which the core acts on before apb_reset clears it. PREADY is low from the
  // edge at which apb_reset rises until the edge at which it falls, the third after
  // presetn rises.
  assign pready = !apb_reset;

  assign access_phase = psel & penable;
  assign access = access_phase & !apb_reset;
  assign write_done = access & pwrite & !write_error;
  assign prdata = (access_phase & !pwrite) ? read_word : '0;
  assign pslverr = access_phase & (pwrite ? write_error : !mapped);

  assign apply_start = write_done & sel_apply & pwdata[0];
  assign coef_start = write_done & sel_cmd & pwdata[0];
  assign read_done = coef_req & coef_ack_sync & ready_sync & !coef_write;

  // configuration registers
  logic enable_clk;
  logic first_clk;
  logic pair_clk;
  logic step_clk;
  logic delay_clk;
  logic freeze_clk;
  logic sum_clk;

  enc_clock_gate u_enable_gate (
    .clk         (pclk),
    .enable      (apb_reset | (write_done & sel_enable)),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (apb_reset)
      tile_enable <= MAP_ENABLE;
    else
      tile_enable <= pwdata[15:0];
  end

  enc_clock_gate u_first_gate (
    .clk         (pclk),
    .enable      (apb_reset | (write_done & sel_first)),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (apb_reset)
      tile_first <= MAP_FIRST;
    else
      tile_first <= pwdata[15:0];
  end

  enc_clock_gate u_pair_gate (
    .clk         (pclk),
    .enable      (apb_reset | (write_done & sel_pair)),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (apb_reset)
      tile_pair <= MAP_PAIR;
    else
      tile_pair <= pwdata;
  end

  enc_clock_gate u_step_gate (
    .clk         (pclk),
    .enable      (apb_reset | (write_done & sel_step)),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (apb_reset)
      step <= '0;
    else
      step <= pwdata[3:0];
  end

  enc_clock_gate u_delay_gate (
    .clk         (pclk),
    .enable      (apb_reset | (write_done & sel_delay)),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    if (apb_reset)
      loop_delay <= '0;
    else
      loop_delay <= pwdata[5:0];
  end

  enc_clock_gate u_freeze_gate (
    .clk         (pclk),
    .enable      (apb_reset | (write_done & sel_freeze)),
    .test_enable (scan_en),
    .gated_clk   (freeze_clk)
  );

  always_ff @(posedge freeze_clk) begin
    if (apb_reset)
      freeze <= 1'b1;
    else
      freeze <= pwdata[0];
  end

  enc_clock_gate u_sum_gate (
    .clk         (pclk),
    .enable      (apb_reset | (write_done & sel_sum)),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (apb_reset)
      sum_enable <= '1;
    else
      sum_enable <= pwdata[15:0];
  end

  // apply handshake
  always_ff @(posedge pclk) begin
    if (apb_reset | !ready_sync | apply_ack_sync)
      apply_req <= 1'b0;
    else if (apply_start | reload)
      apply_req <= 1'b1;
  end

  // coefficient port registers
  logic addr_clk;
  logic wdata_clk;
  logic command_clk;
  logic rdata_clk;

  enc_clock_gate u_addr_gate (
    .clk         (pclk),
    .enable      (apb_reset | (write_done & sel_addr)),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (apb_reset) begin
      coef_tile <= '0;
      coef_tap <= '0;
    end else begin
      coef_tile <= pwdata[3:0];
      coef_tap <= pwdata[13:8];
    end
  end

  enc_clock_gate u_wdata_gate (
    .clk         (pclk),
    .enable      (apb_reset | (write_done & sel_wdata)),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (apb_reset)
      coef_wdata <= '0;
    else
      coef_wdata <= pwdata[17:0];
  end

  enc_clock_gate u_command_gate (
    .clk         (pclk),
    .enable      (apb_reset | coef_start),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (apb_reset)
      coef_write <= 1'b0;
    else
      coef_write <= pwdata[1];
  end

  enc_clock_gate u_rdata_gate (
    .clk         (pclk),
    .enable      (apb_reset | read_done),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  // core_rdata is held by the core from its acknowledge until the next command
  always_ff @(posedge rdata_clk) begin
    if (apb_reset)
      coef_rdata <= '0;
    else
      coef_rdata <= core_rdata;
  end

  // coefficient handshake
  always_ff @(posedge pclk) begin
    if (apb_reset | !ready_sync | coef_ack_sync)
      coef_req <= 1'b0;
    else if (coef_start)
      coef_req <= 1'b1;
  end

  // a command cut short by a core reset is reported and not replayed
  always_ff @(posedge pclk) begin
    if (apb_reset | coef_start)
      coef_error <= 1'b0;
    else if (coef_req & !ready_sync)
      coef_error <= 1'b1;
  end

endmodule
