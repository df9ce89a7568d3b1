// Shadow bank pair and output link towards the coefficient store.
module vpc_out_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_run,
  input  logic        link_clear_n,
  input  logic        run,
  input  logic        test_mode,
  input  logic        bist_en,
  input  logic        bist_clock_en,

  // SHADOW WRITE AND RELEASE
  input  logic        sh_wr_en,
  input  logic        sh_wr_bank,
  input  logic [8:0]  sh_wr_addr,
  input  logic [31:0] sh_wr_data,
  input  logic        sh_release,
  input  logic        sh_release_bank,
  input  logic [10:0] sh_release_group,
  output logic [1:0]  sh_busy,

  // OUTPUT PORT
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [31:0] out_data,
  output logic [10:0] out_group,
  input  logic        out_ready,

  // BIST
  input  logic [1:0]  bist_sel,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] bist_rdata_0,
  output logic [31:0] bist_rdata_1
);

  logic        core_clk;
  logic        stream_end;
  logic        stream_next;
  logic        bank_write_0;
  logic        bank_write_1;
  logic        bank_read_0;
  logic        bank_read_1;
  logic [31:0] bank_rdata_0;
  logic [31:0] bank_rdata_1;

  logic        stream_active;      // a bank is being read
  logic        stream_bank;
  logic [8:0]  stream_addr;
  logic [10:0] stream_group;
  logic        wait_valid;         // released bank queued behind the stream
  logic        wait_bank;
  logic [10:0] wait_group;

  logic        read_valid;         // macro read issued
  logic        read_bank;
  logic        read_first;
  logic        read_last;
  logic [10:0] read_group;
  logic        hold_valid;         // data in the read registers
  logic        hold_bank;
  logic        hold_first;
  logic        hold_last;
  logic [10:0] hold_group;
  logic [31:0] hold_data_0;
  logic [31:0] hold_data_1;

  logic        write_en_q;         // combiner write registered beside the banks
  logic        write_bank_q;
  logic [8:0]  write_addr_q;
  logic [31:0] write_data_q;
  logic        release_q;          // release delayed with the writes
  logic        release_bank_q;
  logic [10:0] release_group_q;
  logic        release_now;

  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_count;
  logic        skid_wr_ptr;
  logic        skid_rd_ptr;
  logic [31:0] skid_data [2];
  logic        skid_first [2];
  logic        skid_last [2];
  logic [10:0] skid_group [2];

  // CORE CLOCK GATE
  vpc_clock_gate u_core_gate (
    .clk       (clk),
    .enable    (run & (stream_active | wait_valid | read_valid | hold_valid | release_q)),
    .test_mode (test_mode),
    .gclk      (core_clk)
  );

  // BANK WRITE REGISTERS
  // The combiner's writes are registered beside the shadow banks, so that its wire has a whole cycle, and
  // its release follows them by the same edge, so that no bank is streamed ahead of its last word. They run
  // on the free clock, since a gate enable from the combiner would cross the die ahead of the clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en_q <= 1'b0;
      release_q <= 1'b0;
    end else if (run) begin
      write_en_q <= sh_wr_en;
      release_q <= sh_release;
    end
  end

  always_ff @(posedge clk) begin
    if (run & sh_wr_en) begin
      write_bank_q <= sh_wr_bank;
      write_addr_q <= sh_wr_addr;
      write_data_q <= sh_wr_data;
    end
    if (run & sh_release) begin
      release_bank_q <= sh_release_bank;
      release_group_q <= sh_release_group;
    end
  end

  assign release_now = run & release_q;

  // SHADOW BANKS
  assign bank_write_0 = run & write_en_q & ~write_bank_q;
  assign bank_write_1 = run & write_en_q & write_bank_q;
  assign bank_read_0 = run & stream_active & ~stream_bank;
  assign bank_read_1 = run & stream_active & stream_bank;

  vpc_sram_bank u_shadow_0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .bist_clock_en (bist_clock_en),
    .a_en          (bank_write_0),
    .a_addr        (write_addr_q),
    .a_wdata       (write_data_q),
    .b_en          (bank_read_0),
    .b_addr        (stream_addr),
    .b_rdata       (bank_rdata_0),
    .bist_sel      (bist_sel[0]),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_rdata    (bist_rdata_0)
  );

  vpc_sram_bank u_shadow_1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .bist_clock_en (bist_clock_en),
    .a_en          (bank_write_1),
    .a_addr        (write_addr_q),
    .a_wdata       (write_data_q),
    .b_en          (bank_read_1),
    .b_addr        (stream_addr),
    .b_rdata       (bank_rdata_1),
    .bist_sel      (bist_sel[1]),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_rdata    (bist_rdata_1)
  );

  // RELEASE ORDER
  // A released bank starts at once when nothing is queued, else it waits behind the stream.
  assign stream_end = run & stream_active & (stream_addr == 9'd511);
  assign stream_next = stream_end | ~stream_active;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_bank <= 1'b0;
      stream_addr <= 9'd0;
      stream_group <= 11'd0;
      wait_valid <= 1'b0;
      wait_bank <= 1'b0;
      wait_group <= 11'd0;
    end else if (run) begin
      if (stream_active) begin
        stream_addr <= stream_addr + 9'd1;
      end

      if (stream_next && wait_valid) begin
        stream_active <= 1'b1;
        stream_bank <= wait_bank;
        stream_group <= wait_group;
      end else if (stream_next && release_now) begin
        stream_active <= 1'b1;
        stream_bank <= release_bank_q;
        stream_group <= release_group_q;
      end else if (stream_end) begin
        stream_active <= 1'b0;
      end

      if (release_now && !(stream_next && !wait_valid)) begin
        wait_valid <= 1'b1;
        wait_bank <= release_bank_q;
        wait_group <= release_group_q;
      end else if (stream_next) begin
        wait_valid <= 1'b0;
      end
    end
  end

  // BUSY FLAGS
  assign sh_busy[0] = (stream_active & ~stream_bank) | (wait_valid & ~wait_bank);
  assign sh_busy[1] = (stream_active & stream_bank) | (wait_valid & wait_bank);

  // READ PIPELINE
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else if (run) begin
      read_valid <= stream_active;
      hold_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (run) begin
      read_bank <= stream_bank;
      read_first <= stream_addr == 9'd0;
      read_last <= stream_addr == 9'd511;
      read_group <= stream_group;
      hold_bank <= read_bank;
      hold_first <= read_first;
      hold_last <= read_last;
      hold_group <= read_group;
    end
  end

  // Read data is registered straight at each macro's pins, with no bank multiplexer in front.
  always_ff @(posedge core_clk) begin
    if (run) begin
      hold_data_0 <= bank_rdata_0;
      hold_data_1 <= bank_rdata_1;
    end
  end

  // OUTPUT SKID
  assign skid_push = run & hold_valid;
  assign skid_pop = (skid_count != 2'd0) & (~out_valid | out_ready) & ~bist_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_wr_ptr <= 1'b0;
      skid_rd_ptr <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_wr_ptr <= ~skid_wr_ptr;
      end

      if (skid_pop) begin
        skid_rd_ptr <= ~skid_rd_ptr;
      end

      if (skid_push && !skid_pop) begin
        skid_count <= skid_count + 2'd1;
      end else if (skid_pop && !skid_push) begin
        skid_count <= skid_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data[skid_wr_ptr] <= hold_bank ? hold_data_1 : hold_data_0;
      skid_first[skid_wr_ptr] <= hold_first;
      skid_last[skid_wr_ptr] <= hold_last;
      skid_group[skid_wr_ptr] <= hold_group;
    end
  end

  // PORT REGISTERS
  // The link hold clears these on a clock edge, while the unit behind them is reset.
  always_ff @(posedge clk or negedge link_clear_n) begin
    if (!link_clear_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_data <= 32'd0;
      out_group <= 11'd0;
    end else if (!link_run) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_data <= 32'd0;
      out_group <= 11'd0;
    end else if (skid_pop) begin
      out_valid <= 1'b1;
      out_first <= skid_first[skid_rd_ptr];
      out_last <= skid_last[skid_rd_ptr];
      out_data <= skid_data[skid_rd_ptr];
      out_group <= skid_group[skid_rd_ptr];
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // CHECKS
  skid_overflow: assert property (@(posedge clk) disable iff ($isunknown(skid_count)) !(skid_push && !skid_pop && skid_count == 2'd2));

endmodule
