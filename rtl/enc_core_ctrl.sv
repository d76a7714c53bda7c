module enc_core_ctrl #(
  parameter logic [15:0] MAP_ENABLE,
  parameter logic [15:0] MAP_FIRST,
  parameter logic [31:0] MAP_PAIR
) (
  input  logic              clk_core,
  input  logic              rtop,
  input  logic              scan_en,

  input  logic [15:0]       apb_enable,
  input  logic [15:0]       apb_first,
  input  logic [31:0]       apb_pair,
  input  logic [3:0]        apb_step,
  input  logic [5:0]        apb_loop_delay,
  input  logic              apb_freeze,
  input  logic [15:0]       apb_sum_enable,
  input  logic              apply_req,
  output logic              apply_ack,

  input  logic [3:0]        apb_coef_tile,
  input  logic [5:0]        apb_coef_tap,
  input  logic [17:0]       apb_coef_wdata,
  input  logic              apb_coef_write,
  input  logic              coef_req,
  output logic              coef_ack,
  output logic [17:0]       core_rdata,

  output logic [15:0]       cfg_enable,
  output logic [15:0]       cfg_first,
  output logic [15:0]       cfg_last,
  output logic [15:0][1:0]  cfg_pair,
  output logic [13:0]       cfg_step,
  output logic              cfg_freeze,
  output logic [5:0]        loop_delay_next,
  output logic [15:0]       sum_mask,

  output logic [15:0]       coef_sel,
  output logic              coef_wr,
  output logic [5:0]        coef_tap,
  output logic [17:0]       coef_wdata,
  input  logic [15:0][17:0] tile_rdata
);

  // request synchronizers, not reset
  logic apply_sync;
  logic coef_sync;

  enc_sync u_apply_sync (
    .clk (clk_core),
    .d   (apply_req),
    .q   (apply_sync)
  );

  enc_sync u_coef_sync (
    .clk (clk_core),
    .d   (coef_req),
    .q   (coef_sync)
  );

  // apply
  logic apply_seen_low;
  logic apply_load;

  assign apply_load = apply_sync & apply_seen_low & !apply_ack & !rtop;

  always_ff @(posedge clk_core) begin
    apply_seen_low <= (apply_seen_low | !apply_sync) & !rtop;
    apply_ack <= (apply_load | (apply_ack & apply_sync)) & !rtop;
  end

  // effective enable of a map
  function automatic logic [15:0] effective_enable(logic [15:0] enable, logic [15:0] first);
    logic chain;
    chain = 1'b0;
    for (int i = 0; i < 16; i++) begin
      chain = enable[i] & (first[i] | chain);
      effective_enable[i] = chain;
    end
  endfunction

  localparam logic [15:0] MAP_EFFECTIVE = effective_enable(MAP_ENABLE, MAP_FIRST);

  // configuration image
  // The image holds the effective enables, computed from the register file as it
  // loads, because the 16-deep chain behind the image missed the tile inputs by
  // about 100 ps at placement.
  logic        image_clk;
  logic [15:0] image_effective;
  logic [15:0] image_first;
  logic [31:0] image_pair;
  logic [13:0] image_step;
  logic [5:0]  image_loop_delay;
  logic        image_freeze;
  logic [15:0] image_sum_enable;

  enc_clock_gate u_image_gate (
    .clk         (clk_core),
    .enable      (apply_load | rtop),
    .test_enable (scan_en),
    .gated_clk   (image_clk)
  );

  // the pclk registers are read directly, since the pending apply keeps them stable
  always_ff @(posedge image_clk) begin
    if (rtop) begin
      image_effective <= MAP_EFFECTIVE;
      image_first <= MAP_FIRST;
      image_pair <= MAP_PAIR;
      image_step <= 14'd1;
      image_loop_delay <= '0;
      image_freeze <= 1'b1;
      image_sum_enable <= '1;
    end else begin
      image_effective <= effective_enable(apb_enable, apb_first);
      image_first <= apb_first;
      image_pair <= apb_pair;
      image_step <= 14'd1 << apb_step;
      image_loop_delay <= apb_loop_delay;
      image_freeze <= apb_freeze;
      image_sum_enable <= apb_sum_enable;
    end
  end

  // tile configuration
  assign cfg_enable = image_effective;
  assign cfg_first = image_first;
  assign cfg_last = {1'b1, image_first[15:1] | ~image_effective[15:1]};
  assign cfg_pair = image_pair;
  assign cfg_step = image_step;
  assign cfg_freeze = image_freeze;
  assign sum_mask = image_effective & image_first & image_sum_enable;

  // the loop-delay line registers its read index, so it gets the delay one cycle early
  always_comb begin
    if (rtop)
      loop_delay_next = '0;
    else if (apply_load)
      loop_delay_next = apb_loop_delay;
    else
      loop_delay_next = image_loop_delay;
  end

  // coefficient command
  logic       coef_seen_low;
  logic [2:0] command_stage;
  logic       command_start;
  logic       command_done;
  logic       command_clk;
  logic [3:0] command_tile;

  // the go bit runs through command_stage for three cycles, and the request
  // is not taken again meanwhile because the acknowledge rises only at the end
  assign command_start = coef_sync & coef_seen_low & !coef_ack & !(|command_stage) & !rtop;
  assign command_done = command_stage[2];

  always_ff @(posedge clk_core) begin
    coef_seen_low <= (coef_seen_low | !coef_sync) & !rtop;
    command_stage <= {command_stage[1:0], command_start} & {3{!rtop}};
    coef_ack <= (command_done | (coef_ack & coef_sync)) & !rtop;
  end

  enc_clock_gate u_command_gate (
    .clk         (clk_core),
    .enable      (command_start),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_tile <= apb_coef_tile;
    coef_tap <= apb_coef_tap;
    coef_wdata <= apb_coef_wdata;
    coef_wr <= apb_coef_write;
  end

  always_comb begin
    for (int i = 0; i < 16; i++)
      coef_sel[i] = command_stage[0] & (command_tile == 4'(i));
  end

  // read data
  // core_rdata crosses to pclk, where it is sampled once the acknowledge has been
  // synchronized. It loads only when a read completes and has no reset, so that a
  // core reset, whose synchronized core-ready and acknowledge reach the pclk side up
  // to two pclk edges later, cannot change it while it may be sampled. It is read
  // only after a read has loaded it.
  logic rdata_clk;

  enc_clock_gate u_rdata_gate (
    .clk         (clk_core),
    .enable      (command_done & !coef_wr & !rtop),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= tile_rdata[command_tile];
  end

endmodule
