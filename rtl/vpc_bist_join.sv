// OR of the BIST read words of the banks beside one logic band, registered in that band.
module vpc_bist_join #(
  parameter int WORDS = 1
) (
  input  logic                   clk,
  input  logic                   test_mode,
  input  logic                   clock_en,
  input  logic                   enable,
  input  logic [WORDS-1:0][31:0] words,
  output logic [31:0]            joined
);

  logic [31:0] word_or;

  always_comb begin
    word_or = 32'd0;
    for (int w = 0; w < WORDS; w++) begin
      word_or = word_or | words[w];
    end
  end

  logic        gclk;

  vpc_clock_gate u_gate (
    .clk       (clk),
    .enable    (clock_en),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  always_ff @(posedge gclk) begin
    if (enable) begin
      joined <= word_or;
    end
  end

endmodule
