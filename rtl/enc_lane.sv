module enc_lane (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [15:0] tx_sym,
  input  logic        tx_sym_valid,
  input  logic [11:0] rx_sample,
  input  logic        rx_sample_valid,
  input  logic        err_sign,
  input  logic        err_valid,
  output logic [11:0] out_sample,
  output logic        out_sample_valid,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // the COEF_ADDR range check uses it, so it must match the default of enc_tile
  localparam int TAPS = 32;

  // default map
  localparam logic [15:0] MAP_ENABLE = 16'hFFFF;
  localparam logic [15:0] MAP_FIRST = 16'h2481;
  localparam logic [31:0] MAP_PAIR = 32'hFEA5_4000;

  // core reset tree
  logic        core_reset;
  logic        rtop;
  logic [15:0] rtile;
  logic        core_ready;

  enc_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .reset_n   (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  always_ff @(posedge clk_core) begin
    rtop <= core_reset;
    rtile <= {16{core_reset}};
  end

  assign core_ready = !rtop;

  // port registers
  logic [15:0] port_sym;
  logic        port_sym_valid;
  logic [11:0] port_sample;
  logic        port_sample_valid;
  logic        port_err_sign;
  logic        port_err_valid;
  logic        port_sym_clk;
  logic        port_sample_clk;
  logic        port_err_clk;

  always_ff @(posedge clk_core) begin
    port_sym_valid <= tx_sym_valid & !rtop;
    port_sample_valid <= rx_sample_valid & !rtop;
    port_err_valid <= err_valid & !rtop;
  end

  enc_clock_gate u_port_sym_gate (
    .clk         (clk_core),
    .enable      (tx_sym_valid),
    .test_enable (scan_en),
    .gated_clk   (port_sym_clk)
  );

  always_ff @(posedge port_sym_clk) begin
    port_sym <= tx_sym;
  end

  enc_clock_gate u_port_sample_gate (
    .clk         (clk_core),
    .enable      (rx_sample_valid),
    .test_enable (scan_en),
    .gated_clk   (port_sample_clk)
  );

  always_ff @(posedge port_sample_clk) begin
    port_sample <= rx_sample;
  end

  enc_clock_gate u_port_err_gate (
    .clk         (clk_core),
    .enable      (err_valid),
    .test_enable (scan_en),
    .gated_clk   (port_err_clk)
  );

  always_ff @(posedge port_err_clk) begin
    port_err_sign <= err_sign;
  end

  // register file and clock crossing
  logic [15:0] apb_enable;
  logic [15:0] apb_first;
  logic [31:0] apb_pair;
  logic [3:0]  apb_step;
  logic [5:0]  apb_loop_delay;
  logic        apb_freeze;
  logic [15:0] apb_sum_enable;
  logic        apply_req;
  logic        apply_ack;
  logic [3:0]  apb_coef_tile;
  logic [5:0]  apb_coef_tap;
  logic [17:0] apb_coef_wdata;
  logic        apb_coef_write;
  logic        coef_req;
  logic        coef_ack;
  logic [17:0] core_rdata;

  enc_apb_regs #(
    .TAPS       (TAPS),
    .MAP_ENABLE (MAP_ENABLE),
    .MAP_FIRST  (MAP_FIRST),
    .MAP_PAIR   (MAP_PAIR)
  ) u_apb_regs (
    .pclk        (pclk),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .tile_enable (apb_enable),
    .tile_first  (apb_first),
    .tile_pair   (apb_pair),
    .step        (apb_step),
    .loop_delay  (apb_loop_delay),
    .freeze      (apb_freeze),
    .sum_enable  (apb_sum_enable),
    .apply_req   (apply_req),
    .apply_ack   (apply_ack),
    .coef_tile   (apb_coef_tile),
    .coef_tap    (apb_coef_tap),
    .coef_wdata  (apb_coef_wdata),
    .coef_write  (apb_coef_write),
    .coef_req    (coef_req),
    .coef_ack    (coef_ack),
    .core_rdata  (core_rdata),
    .core_ready  (core_ready)
  );

  // core configuration and coefficient access
  logic [15:0]       cfg_enable;
  logic [15:0]       cfg_first;
  logic [15:0]       cfg_last;
  logic [15:0][1:0]  cfg_pair;
  logic [13:0]       cfg_step;
  logic              cfg_freeze;
  logic [5:0]        loop_delay_next;
  logic [15:0]       sum_mask;
  logic [15:0]       coef_sel;
  logic              coef_wr;
  logic [5:0]        coef_tap;
  logic [17:0]       coef_wdata;
  logic [15:0][17:0] tile_rdata;

  enc_core_ctrl #(
    .MAP_ENABLE (MAP_ENABLE),
    .MAP_FIRST  (MAP_FIRST),
    .MAP_PAIR   (MAP_PAIR)
  ) u_core_ctrl (
    .clk_core        (clk_core),
    .rtop            (rtop),
    .scan_en         (scan_en),
    .apb_enable      (apb_enable),
    .apb_first       (apb_first),
    .apb_pair        (apb_pair),
    .apb_step        (apb_step),
    .apb_loop_delay  (apb_loop_delay),
    .apb_freeze      (apb_freeze),
    .apb_sum_enable  (apb_sum_enable),
    .apply_req       (apply_req),
    .apply_ack       (apply_ack),
    .apb_coef_tile   (apb_coef_tile),
    .apb_coef_tap    (apb_coef_tap),
    .apb_coef_wdata  (apb_coef_wdata),
    .apb_coef_write  (apb_coef_write),
    .coef_req        (coef_req),
    .coef_ack        (coef_ack),
    .core_rdata      (core_rdata),
    .cfg_enable      (cfg_enable),
    .cfg_first       (cfg_first),
    .cfg_last        (cfg_last),
    .cfg_pair        (cfg_pair),
    .cfg_step        (cfg_step),
    .cfg_freeze      (cfg_freeze),
    .loop_delay_next (loop_delay_next),
    .sum_mask        (sum_mask),
    .coef_sel        (coef_sel),
    .coef_wr         (coef_wr),
    .coef_tap        (coef_tap),
    .coef_wdata      (coef_wdata),
    .tile_rdata      (tile_rdata)
  );

  // loop-delay line
  logic [15:0] line_sym;
  logic        line_valid;

  enc_loop_delay u_loop_delay (
    .clk_core      (clk_core),
    .rtop          (rtop),
    .scan_en       (scan_en),
    .sym           (port_sym),
    .sym_valid     (port_sym_valid),
    .delay_next    (loop_delay_next),
    .delayed_sym   (line_sym),
    .delayed_valid (line_valid)
  );

  // spine registers
  // One copy for each quarter of the array, which is two columns of tiles on both sides
  // of the middle channel, so that no copy drives a wire across the whole array.
  logic [3:0][15:0] spine_sym;
  logic [3:0]       spine_sym_valid;
  logic [3:0][15:0] spine_dsym;
  logic [3:0]       spine_dsym_valid;
  logic [3:0]       spine_err_sign;
  logic [3:0]       spine_err_valid;

  for (genvar h = 0; h < 4; h++) begin : g_spine
    logic sym_clk;
    logic dsym_clk;
    logic err_clk;

    always_ff @(posedge clk_core) begin
      spine_sym_valid[h] <= port_sym_valid & !rtop;
      spine_dsym_valid[h] <= line_valid & !rtop;
      spine_err_valid[h] <= port_err_valid & !rtop;
    end

    enc_clock_gate u_sym_gate (
      .clk         (clk_core),
      .enable      (port_sym_valid),
      .test_enable (scan_en),
      .gated_clk   (sym_clk)
    );

    always_ff @(posedge sym_clk) begin
      spine_sym[h] <= port_sym;
    end

    enc_clock_gate u_dsym_gate (
      .clk         (clk_core),
      .enable      (line_valid),
      .test_enable (scan_en),
      .gated_clk   (dsym_clk)
    );

    always_ff @(posedge dsym_clk) begin
      spine_dsym[h] <= line_sym;
    end

    enc_clock_gate u_err_gate (
      .clk         (clk_core),
      .enable      (port_err_valid),
      .test_enable (scan_en),
      .gated_clk   (err_clk)
    );

    always_ff @(posedge err_clk) begin
      spine_err_sign[h] <= port_err_sign;
    end
  end

  // tiles
  logic [15:0][25:0] psum_out;
  logic [15:0][25:0] psum_in;
  logic [15:0][4:0]  hist_in;

  // the last history output has no load
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0][4:0]  hist_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // scan chains
  // The tiles' chains run through all 16 tiles in index order, which snakes across both
  // rows. The flow adds the top's own flops at the end of each chain and fills the pclk
  // chain, which stands here as a wire.
  logic [15:0][7:0]  tile_scan_in;
  logic [15:0][7:0]  tile_scan_out;

  assign tile_scan_in = {tile_scan_out[14:0], scan_in[7:0]};
  assign scan_out = {scan_in[8], tile_scan_out[15]};

  assign psum_in = {26'd0, psum_out[15:1]};
  assign hist_in = {hist_out[14:0], 5'd0};

  for (genvar i = 0; i < 16; i++) begin : g_tile
    // bottom row west to east, top row east to west
    localparam int QUARTER = ((i < 8) ? i : 15 - i) / 2;

    enc_tile u_tile (
      .clk_core      (clk_core),
      .rst_n         (!rtile[i]),
      .sym_in        (spine_sym[QUARTER]),
      .sym_in_valid  (spine_sym_valid[QUARTER]),
      .dsym_in       (spine_dsym[QUARTER]),
      .dsym_in_valid (spine_dsym_valid[QUARTER]),
      .err_in_sign   (spine_err_sign[QUARTER]),
      .err_in_valid  (spine_err_valid[QUARTER]),
      .cfg_enable    (cfg_enable[i]),
      .cfg_pair      (cfg_pair[i]),
      .cfg_first     (cfg_first[i]),
      .cfg_last      (cfg_last[i]),
      .cfg_step      (cfg_step),
      .cfg_freeze    (cfg_freeze),
      .coef_sel      (coef_sel[i]),
      .coef_wr       (coef_wr),
      .coef_tap      (coef_tap),
      .coef_wdata    (coef_wdata),
      .coef_rdata    (tile_rdata[i]),
      .psum_in       (psum_in[i]),
      .psum_out      (psum_out[i]),
      .hist_in       (hist_in[i]),
      .hist_out      (hist_out[i]),
      .scan_en       (scan_en),
      .scan_in       (tile_scan_in[i]),
      .scan_out      (tile_scan_out[i])
    );
  end

  // filter sum and output
  logic [25:0] filter_sum;

  enc_filter_sum u_filter_sum (
    .clk_core   (clk_core),
    .rtop       (rtop),
    .scan_en    (scan_en),
    .sym_valid  (spine_sym_valid[0]),
    .sum_mask   (sum_mask),
    .psum       (psum_out),
    .filter_sum (filter_sum)
  );

  enc_output_stage u_output_stage (
    .clk_core         (clk_core),
    .rtop             (rtop),
    .scan_en          (scan_en),
    .sample           (port_sample),
    .sample_valid     (port_sample_valid),
    .filter_sum       (filter_sum),
    .out_sample       (out_sample),
    .out_sample_valid (out_sample_valid)
  );

endmodule
