// BIST controls, address and write data registered once more in the logic band of the banks they feed.
module vpc_bist_hub #(
  parameter int SELECTS = 1,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    clock_en,
  input  logic [SELECTS-1:0]      sel,
  input  logic                    we,
  input  logic                    re,
  input  logic [ADDRESS_BITS-1:0] addr,
  input  logic [31:0]             wdata,
  output logic [SELECTS-1:0]      sel_q,
  output logic                    we_q,
  output logic                    re_q,
  output logic [ADDRESS_BITS-1:0] addr_q,
  output logic [31:0]             wdata_q
);

  logic gclk;

  vpc_clock_gate u_gate (
    .clk       (clk),
    .enable    (clock_en),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // The controls clear in reset without a clock edge, since a reset in test mode may come with none, and the
  // gate stays closed afterwards until BIST is entered.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sel_q <= '0;
      we_q <= 1'b0;
      re_q <= 1'b0;
    end else begin
      sel_q <= sel;
      we_q <= we;
      re_q <= re;
    end
  end

  always_ff @(posedge gclk) begin
    addr_q <= addr;
    wdata_q <= wdata;
  end

endmodule
