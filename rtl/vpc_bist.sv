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

  // MACRO SIDE
  output logic [LANES-1:0]       lane_sel,
  output logic                   row_sel,
  output logic [1:0]             shadow_sel,
  output logic                   macro_we,
  output logic                   macro_re,
  output logic [8:0]             macro_addr,
  output logic [31:0]            macro_wdata,
  input  logic [LANES-1:0][31:0] lane_rdata,
  input  logic [31:0]            row_rdata,
  input  logic [31:0]            shadow_rdata_0,
  input  logic [31:0]            shadow_rdata_1
);

  localparam logic [3:0] SEL_ROW = 4'd8;
  localparam logic [3:0] SEL_SHADOW_0 = 4'd9;
  localparam logic [3:0] SEL_SHADOW_1 = 4'd10;

  // Read groups by macro row: lanes 0 to 2, the row bank with lanes 3 and 4, lanes 5 to 7, and the shadow banks.
  function automatic logic [1:0] lane_group(input int lane);
    if (lane < 3) begin
      return 2'd0;
    end else if (lane < 5) begin
      return 2'd1;
    end else begin
      return 2'd2;
    end
  endfunction

  logic              bist_clk;
  logic              port_en_q;
  logic [3:0]        port_sel_q;
  logic              port_we_q;
  logic              port_re_q;
  logic              read_q;          // macro read at this edge
  logic [3:0]        read_sel_q;
  logic              group_valid_q;   // read data in the group registers
  logic [1:0]        group_index_q;
  logic [31:0]       group_mux [4];
  logic [31:0]       group_q [4];
  logic [1:0]        read_group;

  // CLOCK GATE
  vpc_clock_gate u_gate (
    .clk       (clk),
    .enable    (bist_en | port_en_q | read_q | group_valid_q),
    .test_mode (test_mode),
    .gclk      (bist_clk)
  );

  // PORT REGISTERS
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en_q <= 1'b0;
      port_sel_q <= 4'd0;
      port_we_q <= 1'b0;
      port_re_q <= 1'b0;
    end else begin
      port_en_q <= bist_en;
      port_sel_q <= bist_sel;
      port_we_q <= bist_we;
      port_re_q <= bist_re;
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
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_sel_q <= 4'd0;
    end else begin
      read_q <= macro_re;
      read_sel_q <= port_sel_q;
    end
  end

  // FIRST-LEVEL READ MUX
  // Each group shares a macro row, so its multiplexer stays local. A single
  // multiplexer across the die after the macro access would not fit in a cycle.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_mux[g] = 32'd0;
    end
    read_group = 2'd0;

    for (int l = 0; l < LANES; l++) begin
      if (read_sel_q == 4'(l)) begin
        group_mux[lane_group(l)] = lane_rdata[l];
        read_group = lane_group(l);
      end
    end

    if (read_sel_q == SEL_ROW) begin
      group_mux[1] = row_rdata;
      read_group = 2'd1;
    end

    if (read_sel_q == SEL_SHADOW_0) begin
      group_mux[3] = shadow_rdata_0;
      read_group = 2'd3;
    end

    if (read_sel_q == SEL_SHADOW_1) begin
      group_mux[3] = shadow_rdata_1;
      read_group = 2'd3;
    end
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid_q <= 1'b0;
      group_index_q <= 2'd0;
    end else begin
      group_valid_q <= read_q;
      if (read_q) begin
        group_index_q <= read_group;
      end
    end
  end

  always_ff @(posedge bist_clk) begin
    if (read_q) begin
      for (int g = 0; g < 4; g++) begin
        group_q[g] <= group_mux[g];
      end
    end
  end

  // READ DATA REGISTER
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_rdata <= 32'd0;
    end else if (group_valid_q) begin
      bist_rdata <= group_q[group_index_q];
    end
  end

endmodule
