// Row normalizer with two row buffers, scaling each entry by its row's reciprocal.
module vpc_norm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        test_mode,
  input  logic        beat_valid,
  input  logic        beat_cfg,
  input  logic [3:0]  beat_row,
  input  logic [3:0]  beat_col,
  input  logic        beat_odd,
  input  logic [10:0] beat_group,
  input  logic [31:0] beat_data,
  output logic        beat_take,
  input  logic [15:0] set_mask,
  output logic        recip_start,
  output logic        recip_tag,
  output logic        recip_kill,
  output logic        recip_kill_tag,
  input  logic        recip_done,
  input  logic        recip_done_tag,
  input  logic [17:0] recip_cr,
  input  logic [17:0] recip_ci,
  input  logic [4:0]  recip_p,
  input  logic [1:0]  slot_busy,
  output logic        wr_en,
  output logic        wr_slot,
  output logic [3:0]  wr_row,
  output logic [3:0]  wr_col,
  output logic [31:0] wr_data,
  output logic        tone_done,
  output logic        tone_slot,
  output logic        tone_odd,
  output logic [10:0] tone_group
);

  // ROW BUFFER STATE
  logic [31:0] entry [2][16];
  logic [3:0]  row [2];
  logic        odd [2];
  logic [10:0] group [2];
  logic [15:0] mask [2];
  logic [17:0] cr [2];
  logic [17:0] ci [2];
  logic [4:0]  p [2];
  logic [1:0]  full_q;
  logic [1:0]  coef_valid_q;
  logic        fill_sel_q;
  logic        scan_sel_q;
  logic [3:0]  scan_col_q;
  logic        slot_q;

  // SCALING PIPELINE STATE
  logic               s1_valid_q;
  logic signed [15:0] s1_hr_q;
  logic signed [15:0] s1_hi_q;
  logic signed [17:0] s1_cr_q;
  logic signed [17:0] s1_ci_q;
  logic               s2_valid_q;
  logic signed [33:0] s2_rr_q;   // hr * cr
  logic signed [33:0] s2_ii_q;   // hi * ci
  logic signed [33:0] s2_ri_q;   // hr * ci
  logic signed [33:0] s2_ir_q;   // hi * cr
  logic               s3_valid_q;
  logic signed [35:0] s3_re_q;
  logic signed [35:0] s3_im_q;
  logic               wr_valid_q;
  logic               tone_done_q;

  // Entry tag: row, column, slot, shift, zero and last of the tone.
  logic [15:0] s1_tag_q;
  logic [15:0] s2_tag_q;
  logic [15:0] s3_tag_q;
  logic [4:0]  s2_shift;
  logic [4:0]  s3_shift;

  // CORE CLOCK
  logic gclk;
  logic gate_enable;
  logic busy;

  assign busy = beat_valid | (|full_q) | recip_done | s1_valid_q | s2_valid_q | s3_valid_q | wr_valid_q | tone_done_q;

  // The gate also opens in reset, so that a reset held from power-up reaches these registers in a two-state simulation.
  assign gate_enable = (run & busy) | !rst_n;

  vpc_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // FILL
  logic fill;
  logic row_start;
  logic row_end;

  assign beat_take = !full_q[fill_sel_q];
  assign fill = run & beat_valid & !beat_cfg & beat_take;
  assign row_start = fill & (beat_col == 4'd0);
  assign row_end = fill & (beat_col == 4'd15);

  // A new row in a buffer drops any reciprocal still pending for the row it replaces.
  assign recip_start = fill & (beat_col == beat_row);
  assign recip_tag = fill_sel_q;
  assign recip_kill = row_start;
  assign recip_kill_tag = fill_sel_q;

  // ROW BUFFERS
  // Each word of a row buffer loads once a row, so each has a gate of its own under the unit's gate, opened
  // by the fill of exactly that word. The row's descriptor and its reciprocal share one gate each.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic        row_load;
    logic        coef_load;
    logic        row_clk;
    logic        coef_clk;
    logic [3:0]  row_q;
    logic        odd_q;
    logic [10:0] group_q;
    logic [15:0] mask_q;
    logic [17:0] cr_q;
    logic [17:0] ci_q;
    logic [4:0]  p_q;

    for (genvar c = 0; c < 16; c++) begin : g_word
      logic        word_load;
      logic        word_clk;
      logic [31:0] entry_q;

      assign word_load = fill & (fill_sel_q == 1'(b)) & (beat_col == 4'(c));

      vpc_clock_gate u_gate (
        .clk       (gclk),
        .enable    (word_load),
        .test_mode (test_mode),
        .gclk      (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (word_load) begin
          entry_q <= beat_data;
        end
      end

      assign entry[b][c] = entry_q;
    end

    assign row_load = row_start & (fill_sel_q == 1'(b));
    assign coef_load = run & recip_done & (recip_done_tag == 1'(b));

    vpc_clock_gate u_row_gate (
      .clk       (gclk),
      .enable    (row_load),
      .test_mode (test_mode),
      .gclk      (row_clk)
    );

    vpc_clock_gate u_coef_gate (
      .clk       (gclk),
      .enable    (coef_load),
      .test_mode (test_mode),
      .gclk      (coef_clk)
    );

    always_ff @(posedge row_clk) begin
      if (row_load) begin
        row_q <= beat_row;
        odd_q <= beat_odd;
        group_q <= beat_group;
        mask_q <= set_mask;
      end
    end

    always_ff @(posedge coef_clk) begin
      if (coef_load) begin
        cr_q <= recip_cr;
        ci_q <= recip_ci;
        p_q <= recip_p;
      end
    end

    assign row[b] = row_q;
    assign odd[b] = odd_q;
    assign group[b] = group_q;
    assign mask[b] = mask_q;
    assign cr[b] = cr_q;
    assign ci[b] = ci_q;
    assign p[b] = p_q;
  end

  // SCAN
  logic       scan;
  logic       scan_end;
  logic       tone_end;
  logic [3:0] scan_row;
  logic [15:0] scan_mask;
  logic       scan_zero;

  assign scan = run & full_q[scan_sel_q] & coef_valid_q[scan_sel_q] & !slot_busy[slot_q];
  assign scan_end = scan & (scan_col_q == 4'd15);
  assign scan_row = row[scan_sel_q];
  assign tone_end = scan_end & (scan_row == 4'd15);
  assign scan_mask = mask[scan_sel_q];
  assign scan_zero = (scan_col_q == scan_row) | !scan_mask[scan_row] | !scan_mask[scan_col_q];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      full_q <= 2'b00;
      coef_valid_q <= 2'b00;
      fill_sel_q <= 1'b0;
      scan_sel_q <= 1'b0;
      scan_col_q <= 4'd0;
      slot_q <= 1'b0;
    end else begin
      if (row_end) begin
        full_q[fill_sel_q] <= 1'b1;
        fill_sel_q <= !fill_sel_q;
      end
      if (row_start) begin
        coef_valid_q[fill_sel_q] <= 1'b0;
      end
      if (run & recip_done) begin
        coef_valid_q[recip_done_tag] <= 1'b1;
      end
      if (scan) begin
        scan_col_q <= scan_col_q + 4'd1;
      end
      if (scan_end) begin
        full_q[scan_sel_q] <= 1'b0;
        scan_sel_q <= !scan_sel_q;
      end
      if (tone_end) begin
        slot_q <= !slot_q;
      end
    end
  end

  // STAGE 1 ENTRY READ
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else if (run) begin
      s1_valid_q <= scan;
    end
  end

  always_ff @(posedge gclk) begin
    if (scan) begin
      s1_hr_q <= entry[scan_sel_q][scan_col_q][31:16];
      s1_hi_q <= entry[scan_sel_q][scan_col_q][15:0];
      s1_cr_q <= cr[scan_sel_q];
      s1_ci_q <= ci[scan_sel_q];
      s1_tag_q <= {scan_row, scan_col_q, slot_q, p[scan_sel_q] - 5'd12, scan_zero, tone_end};
    end
  end

  // STAGE 2 PRODUCTS
  logic signed [33:0] product_rr;
  logic signed [33:0] product_ii;
  logic signed [33:0] product_ri;
  logic signed [33:0] product_ir;

  assign product_rr = s1_hr_q * s1_cr_q;
  assign product_ii = s1_hi_q * s1_ci_q;
  assign product_ri = s1_hr_q * s1_ci_q;
  assign product_ir = s1_hi_q * s1_cr_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else if (run) begin
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (run & s1_valid_q) begin
      s2_rr_q <= product_rr;
      s2_ii_q <= product_ii;
      s2_ri_q <= product_ri;
      s2_ir_q <= product_ir;
      s2_tag_q <= s1_tag_q;
    end
  end

  // STAGE 3 NEGATED SUMS WITH ROUNDING
  logic signed [35:0] half;
  logic signed [35:0] wide_rr;
  logic signed [35:0] wide_ii;
  logic signed [35:0] wide_ri;
  logic signed [35:0] wide_ir;

  assign wide_rr = $signed({{2{s2_rr_q[33]}}, s2_rr_q});
  assign wide_ii = $signed({{2{s2_ii_q[33]}}, s2_ii_q});
  assign wide_ri = $signed({{2{s2_ri_q[33]}}, s2_ri_q});
  assign wide_ir = $signed({{2{s2_ir_q[33]}}, s2_ir_q});

  // The negation of both sums is folded into the three-input adds.
  assign s2_shift = s2_tag_q[6:2];
  assign half = 36'sd1 <<< (s2_shift - 5'd1);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid_q <= 1'b0;
    end else if (run) begin
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (run & s2_valid_q) begin
      s3_re_q <= wide_ii - wide_rr + half;
      s3_im_q <= half - wide_ri - wide_ir;
      s3_tag_q <= s2_tag_q;
    end
  end

  // STAGE 4 SHIFT, SATURATION AND WRITE REGISTER
  function automatic logic [15:0] narrow(input logic signed [35:0] value, input logic [4:0] shift);
    logic signed [35:0] shifted;
    shifted = value >>> shift;
    if (shifted > 36'sd32767) begin
      return 16'h7FFF;
    end else if (shifted < -36'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  logic wr_last_q;

  assign s3_shift = s3_tag_q[6:2];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid_q <= 1'b0;
      wr_last_q <= 1'b0;
      wr_slot <= 1'b0;
      wr_row <= 4'd0;
      wr_col <= 4'd0;
    end else if (run) begin
      wr_valid_q <= s3_valid_q;
      if (s3_valid_q) begin
        wr_last_q <= s3_tag_q[0];
        wr_slot <= s3_tag_q[7];
        wr_row <= s3_tag_q[15:12];
        wr_col <= s3_tag_q[11:8];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (run & s3_valid_q) begin
      if (s3_tag_q[1]) begin
        wr_data <= 32'd0;
      end else begin
        wr_data <= {narrow(s3_re_q, s3_shift), narrow(s3_im_q, s3_shift)};
      end
    end
  end

  // Every write and tone pulse is qualified with run, so nothing repeats while the core stands still.
  assign wr_en = wr_valid_q & run;

  // TONE DONE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tone_done_q <= 1'b0;
      tone_slot <= 1'b0;
      tone_odd <= 1'b0;
      tone_group <= 11'd0;
    end else if (run) begin
      tone_done_q <= wr_valid_q & wr_last_q;
      if (tone_end) begin
        tone_slot <= slot_q;
        tone_odd <= odd[scan_sel_q];
        tone_group <= group[scan_sel_q];
      end
    end
  end

  assign tone_done = tone_done_q & run;

endmodule
