// Four-state reset bench that requires known control outputs from the third edge of a power-up reset on.
`timescale 1ns / 1ps
module reset_x_tb;

  localparam real PERIOD_NS = 7.548;
  localparam int  HELD_EDGES = 3;         // edges with rst_n low before the link outputs are held
  localparam int  RESET_CYCLES = 4;       // further cycles in reset
  localparam int  SYNC_CYCLES = 3;        // release edges through the reset synchronizer
  localparam int  WATCH_CYCLES = 32;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  scan_out;
  logic        in_ready;
  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic        cfg_err;
  logic [31:0] out_data;
  logic [10:0] out_group;
  logic [31:0] bist_rdata;
  int          unknown_samples = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // DESIGN
  malatya_vpc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (1'b0),
    .in_first   (1'b0),
    .in_cfg     (1'b0),
    .in_data    (32'h0),
    .in_group   (11'h0),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_last   (out_last),
    .out_data   (out_data),
    .out_group  (out_group),
    .out_ready  (1'b1),
    .cfg_err    (cfg_err),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h0),
    .scan_out   (scan_out),
    .bist_en    (1'b0),
    .bist_sel   (4'h0),
    .bist_addr  (9'h0),
    .bist_wdata (32'h0),
    .bist_we    (1'b0),
    .bist_re    (1'b0),
    .bist_rdata (bist_rdata)
  );

  // CONTROL OUTPUTS
  // In reset only the link outputs are judged, since a chain may end on a register that reset does not clear.
  task automatic sample(int cycle, bit chains);
    string unknown;
    unknown = "";
    if ($isunknown(in_ready))  unknown = {unknown, " in_ready"};
    if ($isunknown(out_valid)) unknown = {unknown, " out_valid"};
    if ($isunknown(out_first)) unknown = {unknown, " out_first"};
    if ($isunknown(out_last))  unknown = {unknown, " out_last"};
    if ($isunknown(cfg_err))   unknown = {unknown, " cfg_err"};
    for (int chain = 0; chain < 8 && chains; chain++) begin
      if ($isunknown(scan_out[chain])) unknown = {unknown, $sformatf(" scan_out[%0d]", chain)};
    end
    if (unknown != "") begin
      unknown_samples++;
      $display("RESET_X cycle %0d from the release: unknown%s", cycle, unknown);
    end
  endtask

  // SEQUENCE
  // The clock starts on the unknown state with rst_n low, as at power-up. rst_n rises a quarter period after
  // a falling edge, away from both clock edges.
  initial begin
    repeat (HELD_EDGES) @(posedge clk);
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      sample(cycle - RESET_CYCLES, 1'b0);
    end
    #(PERIOD_NS / 4.0) rst_n = 1'b1;
    repeat (SYNC_CYCLES) @(posedge clk);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      sample(cycle + SYNC_CYCLES, 1'b1);
    end
    $display("RESET_X in_ready %b out_valid %b out_first %b out_last %b cfg_err %b scan_out %b",
             in_ready, out_valid, out_first, out_last, cfg_err, scan_out);
    if (unknown_samples == 0) begin
      $display("RESET_X PASS");
    end else begin
      $error("RESET_X FAIL: %0d cycles with an unknown control output", unknown_samples);
    end
    $finish;
  end

endmodule
