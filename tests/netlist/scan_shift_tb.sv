// Scan shift bench that sends a random pattern through every chain and expects it after the chain length.
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam real PERIOD_NS = 7.548;
  localparam int  CHAINS = 8;
  localparam int  PATTERN_BITS = 256;
  localparam int  MAX_LENGTH = 4096;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              in_ready;
  logic              out_valid;
  logic              out_first;
  logic              out_last;
  logic              cfg_err;
  logic [31:0]       out_data;
  logic [10:0]       out_group;
  logic [31:0]       bist_rdata;

  int                length [CHAINS];
  bit                pattern [CHAINS][MAX_LENGTH + PATTERN_BITS];
  int                matched [CHAINS];
  int                longest;
  int                failures;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // DESIGN
  // Shift mode: test_mode opens every clock gate and hands the flops' reset to rst_n, held inactive.
  malatya_vpc dut (
    .clk        (clk),
    .rst_n      (1'b1),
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
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_en    (1'b0),
    .bist_sel   (4'h0),
    .bist_addr  (9'h0),
    .bist_wdata (32'h0),
    .bist_we    (1'b0),
    .bist_re    (1'b0),
    .bist_rdata (bist_rdata)
  );

  // CHAIN LENGTHS
  initial begin
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "SCAN_SHIFT FAIL: no valid +length%0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
      matched[chain] = 0;
      for (int bit_index = 0; bit_index < MAX_LENGTH + PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1, 0);
      end
    end
  end

  // SHIFT
  // The bit driven after falling edge n leaves the last flop after rising edge n + length.
  initial begin
    #1;
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN_BITS &&
            scan_out[chain] === pattern[chain][cycle - length[chain]]) begin
          matched[chain]++;
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d: %0d of %0d pattern bits out", chain, length[chain], matched[chain],
               PATTERN_BITS);
      if (matched[chain] != PATTERN_BITS) failures++;
    end
    if (failures == 0) begin
      $display("SCAN_SHIFT PASS");
    end else begin
      $error("SCAN_SHIFT FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule
