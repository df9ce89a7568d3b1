// SRAM BIST access to one macro at a time through the macros' own test ports.
module vpc_bist #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // BIST PORTS
  input  logic                   bist_en,
  input  logic [3:0]             bist_sel,
  input  logic [8:0]             bist_addr,
  input  logic [31:0]            bist_wdata,
  input  logic                   bist_we,
  input  logic                   bist_re,
  output logic [31:0]            bist_rdata,
  output logic                   bist_active,     // registered bist_en
  output logic                   bist_clock_en,   // opens the gates of the hubs, joins and wrappers

  // MACRO SIDE
  output logic [LANES-1:0]       lane_sel,
  output logic                   row_sel,
  output logic [1:0]             shadow_sel,
  output logic                   macro_we,
  output logic                   macro_re,
  output logic [8:0]             macro_addr,
  output logic [31:0]            macro_wdata,
  output logic                   join_enable,     // words of the wrappers to the join registers
  input  logic [31:0]            join_north,
  input  logic [31:0]            join_middle,
  input  logic [31:0]            join_south
);

  localparam logic [3:0] SEL_ROW = 4'd8;
  localparam logic [3:0] SEL_SHADOW_0 = 4'd9;
  localparam logic [3:0] SEL_SHADOW_1 = 4'd10;

  logic        bist_clk;
  logic        port_en_q;
  logic [3:0]  port_sel_q;
  logic        port_we_q;
  logic        port_re_q;
  logic        hub_q;           // read in the hub registers
  logic        issue_q;         // read in the wrapper registers
  logic        read_q;          // macro read at this edge
  logic        word_valid_q;    // read data in the wrapper registers
  logic        join_valid_q;    // read data in the join registers
  logic [2:0]  exit_count_q;    // edges left after bist_en falls

  // MODE REGISTER
  // bist_en is registered on the free clock before it opens the gate, because
  // the gate enable must settle before the clock edge. The idle cycle after a
  // change of bist_en covers the extra edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en_q <= 1'b0;
    end else begin
      port_en_q <= bist_en;
    end
  end

  assign bist_active = port_en_q;

  // BIST CLOCK ENABLE
  // The gates of the hubs, joins and wrapper BIST registers stay open for seven edges after the mode register
  // falls, so that the cleared selects reach the wrappers and a read in flight reaches the joins. They also
  // open in reset, since the hub and read tracking registers have no reset of their own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exit_count_q <= 3'd0;
    end else if (port_en_q) begin
      exit_count_q <= 3'd7;
    end else if (exit_count_q != 3'd0) begin
      exit_count_q <= exit_count_q - 3'd1;
    end
  end

  assign bist_clock_en = port_en_q | (exit_count_q != 3'd0) | !rst_n;

  // CLOCK GATE
  vpc_clock_gate u_gate (
    .clk       (clk),
    .enable    (port_en_q | hub_q | issue_q | read_q | word_valid_q | join_valid_q),
    .test_mode (test_mode),
    .gclk      (bist_clk)
  );

  // PORT REGISTERS
  // The strobes are taken only with bist_en high. The gate stays open while the last read is in flight, and a
  // strobe held from its last edge would reach a macro at the next entry.
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_sel_q <= 4'd0;
      port_we_q <= 1'b0;
      port_re_q <= 1'b0;
    end else begin
      port_sel_q <= bist_sel;
      port_we_q <= bist_we & bist_en;
      port_re_q <= bist_re & bist_en;
    end
  end

  always_ff @(posedge bist_clk) begin
    macro_addr <= bist_addr;
    macro_wdata <= bist_wdata;
  end

  // MACRO SELECT
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_sel[l] = port_en_q & (port_sel_q == 4'(l));
    end
  end

  assign row_sel = port_en_q & (port_sel_q == SEL_ROW);
  assign shadow_sel[0] = port_en_q & (port_sel_q == SEL_SHADOW_0);
  assign shadow_sel[1] = port_en_q & (port_sel_q == SEL_SHADOW_1);
  assign macro_we = port_en_q & port_we_q;
  assign macro_re = port_en_q & port_re_q;

  // READ TRACKING
  // The hubs register the controls one edge after the port registers and the wrappers one edge later;
  // the macro reads at the next edge, and its wrapper registers the word one edge after that.
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      hub_q <= 1'b0;
      issue_q <= 1'b0;
      read_q <= 1'b0;
      word_valid_q <= 1'b0;
      join_valid_q <= 1'b0;
    end else begin
      hub_q <= macro_re;
      issue_q <= hub_q;
      read_q <= issue_q;
      word_valid_q <= read_q;
      join_valid_q <= word_valid_q;
    end
  end

  // READ JOIN
  // Every wrapper but the one read holds a cleared word, so the words join in an OR. Each logic band
  // registers the OR of the words of its own banks, and the three band words join here.
  assign join_enable = word_valid_q;

  // READ DATA REGISTER
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_rdata <= 32'd0;
    end else if (join_valid_q) begin
      bist_rdata <= join_north | join_middle | join_south;
    end
  end

endmodule
