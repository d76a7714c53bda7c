`timescale 1ns/10ps

module tb_scan_shift;

  `include "scan_chains.svh"

  localparam real HALF_PERIOD = 5.0;

  logic clk = 0;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef LANE
  enc_lane dut (
    .clk_core(clk),
    .pclk(clk),
    .rst_core_n(1'b1),
    .presetn(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  enc_tile dut (
    .clk_core(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  localparam int CYCLES = 2 * LONGEST + 32;

  logic [CYCLES-1:0] pattern [CHAINS];
  logic [CYCLES-1:0] observed [CHAINS];
  integer errors = 0;
  integer seed = 32'h5ca7_0001;

  function automatic integer length_of(input integer chain);
    length_of = LENGTHS[32 * chain +: 32];
  endfunction

  function automatic bit delivers(input integer chain, input integer delay, input bit invert);
    delivers = 1;
    for (integer k = delay - 1; k < CYCLES; k++)
      if (observed[chain][k] !== (pattern[chain][k - delay + 1] ^ invert))
        delivers = 0;
  endfunction

  initial begin
    integer length, unknown, wrong, measured;
    bit expected, measured_invert;

    // pseudo-random patterns
    for (integer c = 0; c < CHAINS; c++)
      for (integer k = 0; k < CYCLES; k++)
        pattern[c][k] = $random(seed);

    // the clock stays low for two periods first, so that every clock gate
    // latch takes its test enable before the first edge
    #(4 * HALF_PERIOD);

    // shift
    for (integer k = 0; k < CYCLES; k++) begin
      for (integer c = 0; c < CHAINS; c++)
        scan_in[c] = pattern[c][k];
      #(HALF_PERIOD / 2) clk = 1;
      #HALF_PERIOD clk = 0;
      #(HALF_PERIOD / 2);
      for (integer c = 0; c < CHAINS; c++)
        observed[c][k] = scan_out[c];
    end

    // compare
    for (integer c = 0; c < CHAINS; c++) begin
      length = length_of(c);
      unknown = 0;
      wrong = 0;
      measured = 0;
      measured_invert = 0;

      if (length == 0) begin
        $display("SCAN FAIL chain %0d has length 0", c);
        errors++;
      end else begin
        for (integer k = length - 1; k < CYCLES; k++) begin
          expected = pattern[c][k - length + 1] ^ INVERTS[c];
          if (observed[c][k] !== 1'b0 && observed[c][k] !== 1'b1) begin
            if (unknown < 5)
              $display("UNKNOWN scan_out[%0d] = %b at shift %0d", c, observed[c][k], k + 1);
            unknown++;
          end else if (observed[c][k] !== expected) begin
            if (wrong < 5)
              $display("MISMATCH scan_out[%0d] = %b, expected %b at shift %0d", c,
                       observed[c][k], expected, k + 1);
            wrong++;
          end
        end

        for (integer delay = 1; delay <= CYCLES - 16 && measured == 0; delay++)
          for (integer invert = 0; invert < 2 && measured == 0; invert++)
            if (delivers(c, delay, invert[0])) begin
              measured = delay;
              measured_invert = invert[0];
            end

        $display("chain %0d traced %0d measured %0d inverted %0d unknown %0d mismatches %0d",
                 c, length, measured, measured_invert, unknown, wrong);
        if (unknown || wrong || measured != length || measured_invert != INVERTS[c]) begin
          $display("SCAN FAIL chain %0d does not shift over %0d stages", c, length);
          errors++;
        end
      end
    end

    if (errors == 0)
      $display("SCAN PASS %0d chains, %0d shifts", CHAINS, CYCLES);
    $finish;
  end

endmodule
