module enc_output_stage (
  input  logic        clk_core,
  input  logic        rtop,
  input  logic        scan_en,
  input  logic [11:0] sample,
  input  logic        sample_valid,
  input  logic [25:0] filter_sum,
  output logic [11:0] out_sample,
  output logic        out_sample_valid
);

  // received sample delay, stages 1 to 6
  logic [6:0]       delay_valid;
  logic [6:0][11:0] delay_sample;

  assign delay_valid[0] = sample_valid;
  assign delay_sample[0] = sample;

  for (genvar s = 1; s < 7; s++) begin : g_delay
    logic        stage_clk;
    logic        stored_valid;
    logic [11:0] stored_sample;

    always_ff @(posedge clk_core) begin
      stored_valid <= delay_valid[s - 1] & !rtop;
    end

    enc_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (delay_valid[s - 1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stored_sample <= delay_sample[s - 1];
    end

    assign delay_valid[s] = stored_valid;
    assign delay_sample[s] = stored_sample;
  end

  // subtract, round half up, saturate
  logic signed [26:0] difference;
  logic signed [20:0] quotient;
  logic        [11:0] result;

  assign difference = {{9{delay_sample[6][11]}}, delay_sample[6], 6'd0} - {filter_sum[25], filter_sum} + 27'sd32;
  assign quotient = 21'(difference >>> 6);

  always_comb begin
    if (quotient > 21'sd2047)
      result = 12'h7FF;
    else if (quotient < -21'sd2048)
      result = 12'h800;
    else
      result = quotient[11:0];
  end

  // output register
  logic out_clk;

  always_ff @(posedge clk_core) begin
    out_sample_valid <= delay_valid[6] & !rtop;
  end

  enc_clock_gate u_out_gate (
    .clk         (clk_core),
    .enable      (delay_valid[6] | rtop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rtop)
      out_sample <= '0;
    else
      out_sample <= result;
  end

endmodule
