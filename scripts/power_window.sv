module power_window;

  longint from_ps;
  longint to_ps;
  string vcd;

  // the dump opens at the start of the window, so its first values are the
  // state at that time and every later change falls inside the window
  initial begin
    if (!$value$plusargs("from_ps=%d", from_ps))
      $fatal(1, "no +from_ps");
    if (!$value$plusargs("to_ps=%d", to_ps))
      $fatal(1, "no +to_ps");
    if (!$value$plusargs("vcd=%s", vcd))
      $fatal(1, "no +vcd");
    #(from_ps * 1ps);
    $dumpfile(vcd);
    $dumpvars(0, tb_enc_lane.dut);
    #((to_ps - from_ps) * 1ps);
    $dumpoff;
    $dumpflush;
  end

endmodule
