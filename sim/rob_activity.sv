// Activity windows of the workload run
module rob_activity;
  timeunit 1ns;
  timeprecision 1ps;

  import "DPI-C" function void activity_open(input string file_name);
  import "DPI-C" function void activity_close();

  rob_tb bench ();

  string workload_file;
  string idle_file;
  int load_after;
  int load_cycles;
  int idle_quiet;
  int idle_cycles;
  bit windows_given;
  bit port_busy;
  int quiet_cycles = 0;

  // Count the core cycles since any port or the AHB bus last carried a transfer
  always @(posedge bench.clk) begin
    port_busy = bench.ahb_trans[1];
    for (int s = 0; s < 6; s++)
      port_busy |= bench.ingress_valid[s] | bench.descriptor_valid[s];
    for (int r = 0; r < 3; r++)
      port_busy |= bench.read_valid[r] | bench.resp_valid[r];
    quiet_cycles <= port_busy ? 0 : quiet_cycles + 1;
  end

  initial begin
    windows_given = $value$plusargs("workload_vcd=%s", workload_file);
    windows_given &= $value$plusargs("idle_vcd=%s", idle_file);
    windows_given &= $value$plusargs("load_after=%d", load_after);
    windows_given &= $value$plusargs("load_cycles=%d", load_cycles);
    windows_given &= $value$plusargs("idle_quiet=%d", idle_quiet);
    windows_given &= $value$plusargs("idle_cycles=%d", idle_cycles);
    if (!windows_given) begin
      $display("activity: no windows given, nothing dumped");
    end else begin
      // Dump whole core cycles from a set distance into the measured load
      wait (bench.measuring);
      repeat (load_after)
        @(posedge bench.clk);
      activity_open(workload_file);
      $display("ACTIVITY load_from_ns %0.3f cycles %0d", $realtime, load_cycles);
      repeat (load_cycles)
        @(posedge bench.clk);
      activity_close();
      $display("ACTIVITY load_to_ns %0.3f", $realtime);

      // Dump the idle window once the ports and the bus have been quiet for a while after the load
      wait (!bench.measuring);
      wait (quiet_cycles >= idle_quiet);
      @(posedge bench.clk);
      activity_open(idle_file);
      $display("ACTIVITY idle_from_ns %0.3f cycles %0d", $realtime, idle_cycles);
      repeat (idle_cycles)
        @(posedge bench.clk);
      activity_close();
      $display("ACTIVITY idle_to_ns %0.3f", $realtime);
    end
  end

endmodule
