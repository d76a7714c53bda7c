module enc_loop_delay (
  input  logic        clk_core,
  input  logic        rtop,
  input  logic        scan_en,
  input  logic [15:0] sym,
  input  logic        sym_valid,
  input  logic [5:0]  delay_next,
  output logic [15:0] delayed_sym,
  output logic        delayed_valid
);

  logic [5:0]        write_index;
  logic [5:0]        write_index_next;
  logic [5:0]        read_index;
  logic              bypass;
  logic [63:0]       entry_valid;
  logic [63:0][15:0] entry_sym;

  assign write_index_next = rtop ? 6'd0 : write_index + 6'd1;

  // the read index is formed a cycle ahead from delay_next, so the 64-way read starts at a register
  always_ff @(posedge clk_core) begin
    write_index <= write_index_next;
    read_index <= write_index_next - delay_next;
    bypass <= delay_next == 6'd0;
  end

  // symbol entries
  for (genvar k = 0; k < 64; k++) begin : g_entry
    logic        entry_clk;
    logic [15:0] stored;

    enc_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (sym_valid & (write_index == 6'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= sym;
    end

    assign entry_sym[k] = stored;
  end

  // valid bits, gated in groups of eight
  for (genvar g = 0; g < 8; g++) begin : g_valid
    logic       group_clk;
    logic [7:0] stored;

    enc_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (rtop | (write_index[5:3] == 3'(g))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int k = 0; k < 8; k++) begin
        if (rtop)
          stored[k] <= 1'b0;
        else if (write_index[2:0] == 3'(k))
          stored[k] <= sym_valid;
      end
    end

    assign entry_valid[8 * g +: 8] = stored;
  end

  // read
  assign delayed_sym = bypass ? sym : entry_sym[read_index];
  assign delayed_valid = bypass ? sym_valid : entry_valid[read_index];

endmodule
