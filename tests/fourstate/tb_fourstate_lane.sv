`timescale 1ps/1ps

module tb_fourstate_lane;

  localparam int CORE_PERIOD = 941;
  localparam int PCLK_PERIOD = 8000;
  localparam int CORE_RESET_ROWS = 35;
  localparam int APB_RESET_ROWS = 4;
  localparam int SETTLE_ROWS = 4;
  localparam int CORE_ROWS = 700;
  localparam int REPORT_LIMIT = 20;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [15:0] tx_sym = '0;
  logic        tx_sym_valid = 1'b0;
  logic [11:0] rx_sample = '0;
  logic        rx_sample_valid = 1'b0;
  logic        err_sign = 1'b0;
  logic        err_valid = 1'b0;
  logic [11:0] out_sample;
  logic        out_sample_valid;

  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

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
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (9'd0),
    .scan_out         (scan_out)
  );

  // clocks
  initial begin
    #1000;
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
      #(CORE_PERIOD - CORE_PERIOD / 2);
    end
  end

  initial begin
    #3000;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  // sample strobes, 100 ps before each edge
  event core_sample;
  event pclk_sample;
  int   core_row = 0;
  int   pclk_row = 0;

  initial begin
    #(1000 - 100);
    forever begin
      -> core_sample;
      #CORE_PERIOD;
      core_row++;
    end
  end

  initial begin
    #(3000 - 100);
    forever begin
      -> pclk_sample;
      #PCLK_PERIOD;
      pclk_row++;
    end
  end

  // stream inputs, random from time 0 so that valids also arrive during reset
  int seed = 11;

  always @(posedge clk_core) begin
    #100;
    rst_core_n = core_row + 1 >= CORE_RESET_ROWS;
    tx_sym_valid = ($random(seed) & 3) != 0;
    tx_sym = $random(seed);
    rx_sample_valid = ($random(seed) & 3) != 0;
    rx_sample = $random(seed);
    err_valid = ($random(seed) & 3) == 0;
    err_sign = $random(seed);
  end

  always @(posedge pclk) begin
    #100;
    presetn = pclk_row + 1 >= APB_RESET_ROWS;
  end

  // APB transfer, called 100 ps after a pclk edge
  logic [31:0] read_word;
  logic        read_error;

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data);
    logic done;

    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : '0;
    @(posedge pclk);
    #100;
    penable = 1'b1;
    done = 1'b0;
    while (done !== 1'b1) begin
      #(PCLK_PERIOD - 200);
      done = pready;
      read_word = prdata;
      read_error = pslverr;
      #200;
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    $display("apb %s 0x%03h data 0x%08h slverr %b at %0t ps", write ? "write" : "read ", address,
             write ? data : read_word, read_error, $time);
  endtask

  task automatic apb_idle(input int cycles);
    repeat (cycles) @(posedge pclk);
    #100;
  endtask

  // register traffic, from the first cycle after presetn rises
  int   polls;
  logic apb_done = 1'b0;

  initial begin
    wait (pclk_row == APB_RESET_ROWS - 1);
    @(posedge pclk);
    #100;
    apb(1'b0, 12'h01C, '0);

    polls = 0;
    do begin
      apb_idle(1);
      apb(1'b0, 12'h01C, '0);
      polls++;
    end while (read_word[0] !== 1'b1 && polls < 20);

    apb(1'b1, 12'h014, 32'h0);
    apb(1'b1, 12'h00C, 32'h3);
    apb(1'b1, 12'h010, 32'h8);
    apb(1'b1, 12'h018, 32'h1);

    polls = 0;
    do begin
      apb(1'b0, 12'h018, '0);
      polls++;
    end while (read_word[0] !== 1'b0 && polls < 20);

    apb(1'b1, 12'h020, 32'h0000_0100);
    apb(1'b1, 12'h024, 32'h0001_2345);
    apb(1'b1, 12'h028, 32'h3);
    polls = 0;
    do begin
      apb(1'b0, 12'h028, '0);
      polls++;
    end while (read_word[8] !== 1'b0 && polls < 20);

    apb(1'b1, 12'h020, 32'h0000_0507);
    apb(1'b1, 12'h028, 32'h1);
    polls = 0;
    do begin
      apb(1'b0, 12'h028, '0);
      polls++;
    end while (read_word[8] !== 1'b0 && polls < 20);
    apb(1'b0, 12'h02C, '0);

    apb(1'b0, 12'h100, '0);
    apb(1'b1, 12'h01C, 32'h1);
    apb(1'b0, 12'h008, '0);
    apb_done = 1'b1;
  end

  // checks, on every strobe of either clock once both resets have acted
  logic checking = 1'b0;
  int   samples = 0;
  int   reports = 0;
  int   unknown_out_sample_valid = 0;
  int   unknown_out_sample = 0;
  int   unknown_pready = 0;
  int   unknown_pslverr = 0;
  int   unknown_prdata = 0;
  int   unknown_scan_out = 0;

  initial begin
    wait (core_row >= CORE_RESET_ROWS + SETTLE_ROWS && pclk_row >= APB_RESET_ROWS + SETTLE_ROWS);
    checking = 1'b1;
    $display("checks start at %0t ps (clk_core row %0d, pclk row %0d)", $time, core_row, pclk_row);
  end

  task automatic report(input string name, input logic [31:0] value, input int width, inout int count);
    string bits;

    bits = $sformatf("%b", value);
    count++;
    if (reports < REPORT_LIMIT)
      $display("UNKNOWN %s = %s at %0t ps (clk_core row %0d, pclk row %0d)", name,
               bits.substr(32 - width, 31), $time, core_row, pclk_row);
    reports++;
  endtask

  task automatic check_outputs;
    if (checking) begin
      samples++;
      if ((^out_sample_valid) === 1'bx) report("out_sample_valid", 32'(out_sample_valid), 1, unknown_out_sample_valid);
      if ((^out_sample) === 1'bx) report("out_sample", 32'(out_sample), 12, unknown_out_sample);
      if ((^pready) === 1'bx) report("pready", 32'(pready), 1, unknown_pready);
      if ((^pslverr) === 1'bx) report("pslverr", 32'(pslverr), 1, unknown_pslverr);
      if ((^prdata) === 1'bx) report("prdata", prdata, 32, unknown_prdata);
      // scan_out is counted, not judged: it is undefined in functional mode
      if ((^scan_out) === 1'bx) unknown_scan_out++;
    end
  endtask

  always @(core_sample) check_outputs();
  always @(pclk_sample) check_outputs();

  // count of known stream results, so an idle run cannot pass unnoticed
  int valid_outputs = 0;

  always @(core_sample) begin
    if (checking && out_sample_valid === 1'b1)
      valid_outputs++;
  end

  // summary
  initial begin
    wait (core_row == CORE_ROWS);
    $display("unknown samples: out_sample_valid %0d, out_sample %0d, pready %0d, pslverr %0d, prdata %0d, scan_out %0d",
             unknown_out_sample_valid, unknown_out_sample, unknown_pready, unknown_pslverr,
             unknown_prdata, unknown_scan_out);
    $display("checked samples %0d, valid outputs %0d, register traffic done %b", samples, valid_outputs,
             apb_done);
    if (reports == 0 && samples > 0 && valid_outputs > 0 && apb_done) begin
      $display("FOURSTATE PASS enc_lane");
      $finish;
    end
    $display("FOURSTATE FAIL enc_lane");
    $fatal(1, "unknown outputs after reset");
  end

endmodule
