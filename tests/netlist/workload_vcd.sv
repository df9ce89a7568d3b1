// Workload run of the testbench with the design's activity dumped in the busy and idle windows.
`timescale 1ns / 1ps
module workload_vcd;

  string path;
  int    busy_start_ns;
  int    busy_end_ns;
  int    idle_start_ns;
  int    idle_end_ns;

  malatya_vpc_tb bench ();

  // The windows come from an earlier run of the same netlist, whose figures this run must repeat.
  initial begin
    if (!$value$plusargs("vcd=%s", path) ||
        !$value$plusargs("busy_start_ns=%d", busy_start_ns) || !$value$plusargs("busy_end_ns=%d", busy_end_ns) ||
        !$value$plusargs("idle_start_ns=%d", idle_start_ns) || !$value$plusargs("idle_end_ns=%d", idle_end_ns)) begin
      $fatal(1, "workload_vcd needs +vcd and the four window plusargs");
    end
    if (!(busy_start_ns < busy_end_ns && busy_end_ns <= idle_start_ns && idle_start_ns < idle_end_ns)) begin
      $fatal(1, "windows out of order");
    end
    $dumpfile(path);
    #(busy_start_ns * 1ns);

    // Depth 2 takes the pins of every cell, which is what the power analysis annotates from a dump.
    $dumpvars(2, bench.dut);
    #((busy_end_ns - busy_start_ns) * 1ns);
    $dumpoff;
    #((idle_start_ns - busy_end_ns) * 1ns);
    $dumpon;
    #((idle_end_ns - idle_start_ns) * 1ns);
    $dumpoff;
  end

endmodule
