// Two-port 256x32 SRAM with its own clock gate, writes on port A and reads on port B.
module vpc_sram_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bist_clock_en,
  input  logic        a_en,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic        b_en,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_rdata,
  input  logic        bist_sel,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] bist_rdata
);

  logic        gclk;
  logic        bist_clk;
  logic [31:0] a_dout_unused;
  logic [31:0] b_dout;
  logic        bist_sel_q;
  logic        bist_we_q;
  logic        bist_re_q;
  logic [7:0]  bist_addr_q;
  logic [31:0] bist_wdata_q;
  logic        bist_read_q;   // BIST read of this macro at the last edge
  logic        bist_other_q;  // BIST read of another macro at the last edge

  // BIST CLOCK GATE
  // The BIST registers are clocked only while BIST runs, for a few edges after it ends and in reset.
  vpc_clock_gate u_bist_gate (
    .clk       (clk),
    .enable    (bist_clock_en),
    .test_mode (test_mode),
    .gclk      (bist_clk)
  );

  // BIST REGISTERS
  // The BIST controls are registered beside the macro, so the broadcast from the BIST port registers has a
  // whole cycle to cross the die.
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_sel_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_re_q <= 1'b0;
    end else begin
      bist_sel_q <= bist_sel;
      bist_we_q <= bist_we;
      bist_re_q <= bist_re;
    end
  end

  always_ff @(posedge bist_clk) begin
    bist_addr_q <= bist_addr;
    bist_wdata_q <= bist_wdata;
  end

  // CLOCK GATE
  vpc_clock_gate u_gate (
    .clk       (clk),
    .enable    (a_en | b_en | bist_sel_q),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // MACRO
  // The macro's own BIST multiplexer takes both ports while bist_sel is high.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (gclk),
    .A_MEN       (a_en),
    .A_WEN       (a_en),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout_unused),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (gclk),
    .A_BIST_EN   (bist_sel_q),
    .A_BIST_MEN  (bist_we_q),
    .A_BIST_WEN  (bist_we_q),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  (bist_wdata_q),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (gclk),
    .B_MEN       (b_en),
    .B_WEN       (1'b0),
    .B_REN       (b_en),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (gclk),
    .B_BIST_EN   (bist_sel_q),
    .B_BIST_MEN  (bist_re_q),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_re_q),
    .B_BIST_ADDR (bist_addr_q),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   ({32{1'b1}})
  );

  // READ DATA
  assign b_rdata = b_dout;

  // BIST READ REGISTER
  // BIST read data is registered at the pins behind the BIST gate and not the macro's gate, because the
  // macro data arrives late and the macro's gate may close in the cycle after the read.
  // A read of another macro clears the word, so the words of all macros join
  // in an OR with no select across the die.
  always_ff @(posedge bist_clk) begin
    bist_read_q <= bist_sel_q & bist_re_q;
    bist_other_q <= ~bist_sel_q & bist_re_q;
  end

  always_ff @(posedge bist_clk) begin
    if (bist_read_q) begin
      bist_rdata <= b_dout;
    end else if (bist_other_q) begin
      bist_rdata <= 32'd0;
    end
  end

endmodule
