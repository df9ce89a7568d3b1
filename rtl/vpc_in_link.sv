// West input link with its port registers, input skid and beat alignment.
module vpc_in_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_run,
  input  logic        link_clear_n,
  input  logic        run,
  input  logic        test_mode,
  input  logic        bist_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_cfg,
  input  logic [31:0] in_data,
  input  logic [10:0] in_group,
  output logic        in_ready,
  output logic        beat_valid,
  output logic        beat_cfg,
  output logic        beat_first,
  output logic [3:0]  beat_row,
  output logic [3:0]  beat_col,
  output logic        beat_odd,
  output logic [10:0] beat_group,
  output logic [31:0] beat_data,
  input  logic        beat_take
);

  localparam int WORD = 45;

  // PORT REGISTERS
  logic            port_valid;
  logic [WORD-1:0] port_word;
  logic            ready_q;
  logic            transfer;

  assign transfer = in_valid & ready_q;
  assign in_ready = ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      port_word <= {in_cfg, in_first, in_group, in_data};
    end
  end

  // INPUT SKID
  logic [WORD-1:0] skid_word [2];
  logic [1:0]      skid_count;
  logic            skid_rd;
  logic            skid_wr;
  logic            skid_empty;
  logic            head_valid;
  logic [WORD-1:0] head_word;
  logic            beat_leave;
  logic            pop;
  logic            push;
  logic            skid_pop;
  logic [1:0]      count_next;
  logic            ready_next;

  assign skid_empty = (skid_count == 2'd0);
  assign head_valid = !skid_empty | port_valid;
  assign head_word = skid_empty ? port_word : skid_word[skid_rd];

  // The beat register empties when its beat goes to the configuration or the row buffer.
  assign beat_leave = beat_valid & (beat_cfg | beat_take);
  assign pop = run & head_valid & (!beat_valid | beat_leave);

  // The port register bypasses an empty skid.
  assign push = port_valid & !(pop & skid_empty);
  assign skid_pop = pop & !skid_empty;
  assign count_next = skid_count + {1'b0, push} - {1'b0, skid_pop};

  // Room for the port register, and for a beat accepted now, if run stays low from here on.
  assign ready_next = !bist_en & run & ((count_next == 2'd0) | ((count_next == 2'd1) & !ready_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_rd <= 1'b0;
      skid_wr <= 1'b0;
    end else begin
      skid_count <= count_next;
      if (push) begin
        skid_wr <= !skid_wr;
      end
      if (skid_pop) begin
        skid_rd <= !skid_rd;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_word[skid_wr] <= port_word;
    end
  end

  // READY REGISTER
  // The link hold clears in_ready on a clock edge, while the unit behind it is reset.
  always_ff @(posedge clk or negedge link_clear_n) begin
    if (!link_clear_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next & link_run;
    end
  end

  // CORE CLOCK
  logic gclk;
  logic gate_enable;

  // The gate also opens in reset, so that a reset held from power-up reaches these registers in a two-state simulation.
  assign gate_enable = (run & (head_valid | beat_valid)) | !rst_n;

  vpc_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // BEAT ALIGNMENT
  logic        head_cfg;
  logic        head_first;
  logic [10:0] head_group;
  logic [31:0] head_data;
  logic        head_start;
  logic        head_drop;
  logic [8:0]  position_q;   // odd tone, row, column
  logic [10:0] group_q;
  logic        due_q;        // group start due

  assign head_cfg = head_word[44];
  assign head_first = head_word[43];
  assign head_group = head_word[42:32];
  assign head_data = head_word[31:0];
  assign head_start = !head_cfg & head_first;
  assign head_drop = !head_cfg & !head_first & due_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= 9'd0;
      group_q <= 11'd0;
      due_q <= 1'b1;
    end else if (pop & !head_cfg) begin
      if (head_start) begin
        position_q <= 9'd1;
        group_q <= head_group;
        due_q <= 1'b0;
      end else if (!due_q) begin
        position_q <= position_q + 9'd1;
        due_q <= (position_q == 9'd511);
      end
    end
  end

  // BEAT REGISTER
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (pop) begin
      beat_valid <= !head_drop;
    end else if (run & beat_leave) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop & !head_drop) begin
      beat_cfg <= head_cfg;
      beat_first <= head_start;
      beat_data <= head_data;
      if (head_start) begin
        beat_row <= 4'd0;
        beat_col <= 4'd0;
        beat_odd <= 1'b0;
        beat_group <= head_group;
      end else begin
        beat_row <= position_q[7:4];
        beat_col <= position_q[3:0];
        beat_odd <= position_q[8];
        beat_group <= group_q;
      end
    end
  end

endmodule
