// Configuration registers with parity and the set that each group uses.
module vpc_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_run,
  input  logic        link_clear_n,
  input  logic        run,
  input  logic        test_mode,
  input  logic        beat_valid,
  input  logic        beat_cfg,
  input  logic        beat_first,
  input  logic        beat_take,
  // verilator lint_off UNUSEDSIGNAL
  // Bits 29 to 17 of a configuration word carry nothing.
  input  logic [31:0] beat_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] set_mask,
  output logic [15:0] set_floor,
  output logic        cfg_err
);

  localparam logic [15:0] MASK_RESET = 16'hFFFF;
  localparam logic [15:0] FLOOR_RESET = 16'h0040;

  // CORE CLOCK
  logic gclk;
  logic gate_enable;
  logic write;
  logic start;
  logic first_beat;

  assign write = run & beat_valid & beat_cfg;
  assign first_beat = beat_valid & !beat_cfg & beat_first;
  assign start = run & first_beat & beat_take;

  // The gate also opens in reset, so that a reset held from power-up reaches these registers in a two-state simulation.
  assign gate_enable = (run & beat_valid & (beat_cfg | beat_first)) | !rst_n;

  vpc_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // REGISTERS
  logic [15:0] line_en_q;
  logic        line_en_parity_q;
  logic [15:0] floor_q;
  logic        floor_parity_q;
  logic        hold_q;
  logic        hold_parity_q;
  logic [1:0]  address;
  logic        parity_bit;

  assign address = beat_data[31:30];
  assign parity_bit = beat_data[16];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      line_en_q <= MASK_RESET;
      line_en_parity_q <= 1'b0;
      floor_q <= FLOOR_RESET;
      floor_parity_q <= 1'b1;
      hold_q <= 1'b0;
      hold_parity_q <= 1'b0;
    end else if (write) begin
      case (address)
        2'd0: begin
          line_en_q <= beat_data[15:0];
          line_en_parity_q <= parity_bit;
        end
        2'd1: begin
          floor_q <= beat_data[15:0];
          floor_parity_q <= parity_bit;
        end
        2'd2: begin
          hold_q <= beat_data[0];
          hold_parity_q <= parity_bit ^ (^beat_data[15:1]);
        end
        default: begin
        end
      endcase
    end
  end

  // PARITY CHECK
  logic registers_good;

  assign registers_good = !(^{line_en_q, line_en_parity_q}) & !(^{floor_q, floor_parity_q}) & !(^{hold_q, hold_parity_q});

  // GROUP SET
  logic [15:0] work_mask_q;
  logic [15:0] work_floor_q;
  logic        error_group_q;             // group started with a wrong register
  logic [15:0] start_mask;
  logic [15:0] start_floor;
  logic        take_registers;

  assign take_registers = registers_good & !hold_q;

  // A wrong register gives the group the reset values and leaves the working set as it is.
  always_comb begin
    if (!registers_good) begin
      start_mask = MASK_RESET;
      start_floor = FLOOR_RESET;
    end else if (hold_q) begin
      start_mask = work_mask_q;
      start_floor = work_floor_q;
    end else begin
      start_mask = line_en_q;
      start_floor = floor_q;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      work_mask_q <= MASK_RESET;
      work_floor_q <= FLOOR_RESET;
    end else if (start & take_registers) begin
      work_mask_q <= line_en_q;
      work_floor_q <= floor_q;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      error_group_q <= 1'b0;
    end else if (start) begin
      error_group_q <= !registers_good;
    end
  end

  // The first beat uses the set selected at its own start, and the rows after it use the working set or, after
  // an erroneous start, the reset values.
  always_comb begin
    if (first_beat) begin
      set_mask = start_mask;
      set_floor = start_floor;
    end else if (error_group_q) begin
      set_mask = MASK_RESET;
      set_floor = FLOOR_RESET;
    end else begin
      set_mask = work_mask_q;
      set_floor = work_floor_q;
    end
  end

  // ERROR PULSE
  always_ff @(posedge clk or negedge link_clear_n) begin
    if (!link_clear_n) begin
      cfg_err <= 1'b0;
    end else begin
      cfg_err <= link_run & start & !registers_good;
    end
  end

endmodule
