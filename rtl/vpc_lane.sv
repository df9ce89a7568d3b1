// One complex multiply-accumulate lane of the product array with its column bank.
module vpc_lane #(
  parameter int LANE = 0,
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        test_mode,
  input  logic        bist_clock_en,

  // bank write
  input  logic        a_en,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,

  // bank BIST
  input  logic        bist_sel,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] bist_rdata,

  // lane bank read
  input  logic        rd_valid,
  input  logic [7:0]  rd_addr,

  // broadcast
  input  logic        bc_valid,
  input  logic        bc_first,
  input  logic        bc_last,
  input  logic        bc_capture,
  input  logic [31:0] bc_data,

  // result chain
  input  logic [23:0] next_re,
  input  logic [23:0] next_im,
  input  logic [31:0] next_aij,
  output logic [23:0] res_re,
  output logic [23:0] res_im,
  output logic [31:0] res_aij
);

  logic gclk;
  logic write_clk;
  logic capture_clk;
  logic result_clk;

  // LEGAL SIZES
  if ((LANES != 4 && LANES != 8) || LANE < 0 || LANE >= LANES) begin : g_lane_check
    $error("LANE must lie in 0 .. LANES-1, with LANES 4 or 8");
  end

  // bank write
  logic        wr_en_q;
  logic [7:0]  wr_addr_q;
  logic [31:0] wr_data_q;

  // bank read
  logic        rd_valid_q;
  logic [7:0]  rd_addr_q;
  logic        col_valid_q;
  logic [31:0] bank_rdata;

  // operands
  logic        op_valid_q;
  logic        op_first_q;
  logic        op_last_q;
  logic        op_capture_q;
  logic [31:0] row_q;        // a(i,k)
  logic [31:0] col_q;        // a(k,j)

  // products
  logic               prod_valid_q;
  logic               prod_first_q;
  logic               prod_last_q;
  logic               prod_capture_q;
  logic signed [31:0] prod_rr_q;
  logic signed [31:0] prod_ii_q;
  logic signed [31:0] prod_ri_q;
  logic signed [31:0] prod_ir_q;
  logic [31:0]        prod_col_q;

  // complex term
  logic               term_valid_q;
  logic               term_first_q;
  logic               term_last_q;
  logic signed [32:0] term_re_q;
  logic signed [32:0] term_im_q;
  logic [31:0]        aij_q;

  // accumulator and result
  logic signed [36:0] acc_re_q;
  logic signed [36:0] acc_im_q;
  logic signed [23:0] res_re_q;    // sum bits 36:13
  logic signed [23:0] res_im_q;
  logic [31:0]        res_aij_q;
  logic               shift_q;
  logic [2:0]         shift_count_q;

  // CLOCK GATE
  logic work;

  assign work = a_en | wr_en_q | rd_valid | rd_valid_q | col_valid_q | bc_valid | op_valid_q | prod_valid_q | term_valid_q | shift_q;

  vpc_clock_gate u_gate (
    .clk       (clk),
    .enable    (run & work),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // GROUP CLOCK GATES
  // Registers that load in few cycles sit behind gates of their own, under the lane's gate, each opened by
  // exactly the condition that loads them.
  logic load;
  logic capture;

  assign load = term_valid_q & term_last_q;
  assign capture = (op_valid_q & op_capture_q) | (prod_valid_q & prod_capture_q);

  vpc_clock_gate u_write_gate (
    .clk       (gclk),
    .enable    (run & a_en),
    .test_mode (test_mode),
    .gclk      (write_clk)
  );

  vpc_clock_gate u_capture_gate (
    .clk       (gclk),
    .enable    (run & capture),
    .test_mode (test_mode),
    .gclk      (capture_clk)
  );

  vpc_clock_gate u_result_gate (
    .clk       (gclk),
    .enable    (run & (load | shift_q)),
    .test_mode (test_mode),
    .gclk      (result_clk)
  );

  // BANK WRITE
  // The write port is registered next to the macro, so that the wire from the normalizer has a whole cycle.
  // A write held over a stall goes to the macro in the next run cycle.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
    end else if (run) begin
      wr_en_q <= a_en;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr_q <= 8'd0;
    end else if (run & a_en) begin
      wr_addr_q <= a_addr;
    end
  end

  always_ff @(posedge write_clk) begin
    if (run & a_en) begin
      wr_data_q <= a_wdata;
    end
  end

  // BANK READ
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
      col_valid_q <= 1'b0;
    end else if (run) begin
      rd_valid_q <= rd_valid;
      col_valid_q <= rd_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (run & rd_valid) begin
      rd_addr_q <= rd_addr;
    end
  end

  vpc_sram_lane u_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .bist_clock_en (bist_clock_en),
    .a_en          (run & wr_en_q),
    .a_addr        (wr_addr_q),
    .a_wdata       (wr_data_q),
    .b_en          (run & rd_valid_q),
    .b_addr        (rd_addr_q),
    .b_rdata       (bank_rdata),
    .bist_sel      (bist_sel),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_rdata    (bist_rdata)
  );

  // OPERAND REGISTERS
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
      op_first_q <= 1'b0;
      op_last_q <= 1'b0;
      op_capture_q <= 1'b0;
    end else if (run) begin
      op_valid_q <= bc_valid;
      op_first_q <= bc_first;
      op_last_q <= bc_last;
      op_capture_q <= bc_capture;
    end
  end

  always_ff @(posedge gclk) begin
    if (run & bc_valid) begin
      row_q <= bc_data;
    end
  end

  // Bank read data goes straight from the macro pins into this register.
  always_ff @(posedge gclk) begin
    if (run & col_valid_q) begin
      col_q <= bank_rdata;
    end
  end

  // PRODUCTS
  logic signed [15:0] row_re;
  logic signed [15:0] row_im;
  logic signed [15:0] col_re;
  logic signed [15:0] col_im;

  assign row_re = row_q[31:16];
  assign row_im = row_q[15:0];
  assign col_re = col_q[31:16];
  assign col_im = col_q[15:0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid_q <= 1'b0;
      prod_first_q <= 1'b0;
      prod_last_q <= 1'b0;
      prod_capture_q <= 1'b0;
    end else if (run) begin
      prod_valid_q <= op_valid_q;
      prod_first_q <= op_first_q;
      prod_last_q <= op_last_q;
      prod_capture_q <= op_capture_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (run & op_valid_q) begin
      prod_rr_q <= 32'(row_re) * 32'(col_re);
      prod_ii_q <= 32'(row_im) * 32'(col_im);
      prod_ri_q <= 32'(row_re) * 32'(col_im);
      prod_ir_q <= 32'(row_im) * 32'(col_re);
    end
  end

  // Only a capture reads the column word one stage on, so it is loaded only then.
  always_ff @(posedge capture_clk) begin
    if (run & op_valid_q & op_capture_q) begin
      prod_col_q <= col_q;
    end
  end

  // COMPLEX TERM
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid_q <= 1'b0;
      term_first_q <= 1'b0;
      term_last_q <= 1'b0;
    end else if (run) begin
      term_valid_q <= prod_valid_q;
      term_first_q <= prod_first_q;
      term_last_q <= prod_last_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (run & prod_valid_q) begin
      term_re_q <= 33'(prod_rr_q) - 33'(prod_ii_q);
      term_im_q <= 33'(prod_ri_q) + 33'(prod_ir_q);
    end
  end

  // The capture of a(i,j) at k = i sits one stage behind the operands, so that the capture for the
  // next element never overtakes the result load of this one.
  always_ff @(posedge capture_clk) begin
    if (run & prod_valid_q & prod_capture_q) begin
      aij_q <= prod_col_q;
    end
  end

  // ACCUMULATOR
  logic signed [36:0] sum_re;
  logic signed [36:0] sum_im;

  assign sum_re = term_first_q ? 37'(term_re_q) : acc_re_q + 37'(term_re_q);
  assign sum_im = term_first_q ? 37'(term_im_q) : acc_im_q + 37'(term_im_q);

  always_ff @(posedge gclk) begin
    if (run & term_valid_q) begin
      acc_re_q <= sum_re;
      acc_im_q <= sum_im;
    end
  end

  // RESULT CHAIN
  // The result registers of all lanes form a chain towards lane 0, which feeds the combiner. They load
  // together on the last term and then shift LANES-1 times, one step per run cycle, so that the combiner
  // sees lane 0, 1, 2 and on in turn. Every lane counts its own shifts, because all lanes see the same broadcast.
  // The chain carries the sums from bit 13 up. The combiner adds 2^13 and shifts right by 14, so bits 12:0
  // can never carry into its result.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= 1'b0;
      shift_count_q <= 3'd0;
    end else if (run) begin
      if (load) begin
        shift_q <= 1'b1;
        shift_count_q <= 3'd0;
      end else if (shift_q) begin
        shift_q <= shift_count_q != 3'(LANES - 2);
        shift_count_q <= shift_count_q + 3'd1;
      end
    end
  end

  always_ff @(posedge result_clk) begin
    if (run & load) begin
      res_re_q <= sum_re[36:13];
      res_im_q <= sum_im[36:13];
      res_aij_q <= aij_q;
    end else if (run & shift_q) begin
      res_re_q <= next_re;
      res_im_q <= next_im;
      res_aij_q <= next_aij;
    end
  end

  assign res_re = res_re_q;
  assign res_im = res_im_q;
  assign res_aij = res_aij_q;

endmodule
