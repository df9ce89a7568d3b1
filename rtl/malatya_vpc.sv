// Precoder coefficient engine computing I + A + A^2 for each tone of the channel matrix stream.
module malatya_vpc #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // INPUT LINK
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_cfg,
  input  logic [31:0] in_data,
  input  logic [10:0] in_group,
  output logic        in_ready,

  // OUTPUT LINK
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [31:0] out_data,
  output logic [10:0] out_group,
  input  logic        out_ready,
  output logic        cfg_err,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // SRAM BIST
  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic        bist_we,
  input  logic        bist_re,
  output logic [31:0] bist_rdata
);

  localparam int PASS_BITS = (LANES == 8) ? 1 : 2;

  // RESET BRANCHES
  localparam int RST_STALL = 0;
  localparam int RST_IN_LINK = 1;
  localparam int RST_CFG = 2;
  localparam int RST_RECIP = 3;
  localparam int RST_NORM = 4;
  localparam int RST_BIST = 5;
  localparam int RST_ARRAY = 6;
  localparam int RST_COMBINE = 7;
  localparam int RST_OUT_LINK = 8;
  localparam int RST_LANE = 9;
  localparam int RST_BRANCHES = RST_LANE + LANES;

  logic [RST_BRANCHES-1:0] rst_branch_n;
  logic run;
  logic link_run;   // low while the link port registers hold their reset values
  logic link_clear_n;   // clears the link port registers in test mode
  logic bist_active;   // bist_en after its port register
  logic bist_clock_en;   // opens the BIST gates of the hubs, joins and wrappers

  // RESET AND STALL
  vpc_reset_sync #(
    .BRANCHES (RST_BRANCHES)
  ) u_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .link_run     (link_run),
    .link_clear_n (link_clear_n),
    .rst_branch_n (rst_branch_n)
  );

  vpc_stall u_stall (
    .clk       (clk),
    .rst_n     (rst_branch_n[RST_STALL]),
    .out_ready (out_ready),
    .run       (run)
  );

  // INPUT LINK AND CONFIGURATION
  logic        beat_valid;
  logic        beat_cfg;
  logic        beat_first;
  logic [3:0]  beat_row;
  logic [3:0]  beat_col;
  logic        beat_odd;
  logic [10:0] beat_group;
  logic [31:0] beat_data;
  logic        beat_take;
  logic [15:0] set_mask;
  logic [15:0] set_floor;

  vpc_in_link u_in_link (
    .clk          (clk),
    .rst_n        (rst_branch_n[RST_IN_LINK]),
    .link_run     (link_run),
    .link_clear_n (link_clear_n),
    .run          (run),
    .test_mode    (test_mode),
    .bist_en      (bist_active),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_cfg       (in_cfg),
    .in_data      (in_data),
    .in_group     (in_group),
    .in_ready     (in_ready),
    .beat_valid   (beat_valid),
    .beat_cfg     (beat_cfg),
    .beat_first   (beat_first),
    .beat_row     (beat_row),
    .beat_col     (beat_col),
    .beat_odd     (beat_odd),
    .beat_group   (beat_group),
    .beat_data    (beat_data),
    .beat_take    (beat_take)
  );

  vpc_cfg u_cfg (
    .clk          (clk),
    .rst_n        (rst_branch_n[RST_CFG]),
    .link_run     (link_run),
    .link_clear_n (link_clear_n),
    .run          (run),
    .test_mode    (test_mode),
    .beat_valid   (beat_valid),
    .beat_cfg     (beat_cfg),
    .beat_first   (beat_first),
    .beat_take    (beat_take),
    .beat_data    (beat_data),
    .set_mask     (set_mask),
    .set_floor    (set_floor),
    .cfg_err      (cfg_err)
  );

  // RECIPROCAL AND NORMALIZER
  logic        recip_start;
  logic        recip_tag;
  logic        recip_kill;
  logic        recip_kill_tag;
  logic        recip_done;
  logic        recip_done_tag;
  logic [17:0] recip_cr;
  logic [17:0] recip_ci;
  logic [4:0]  recip_p;
  logic [1:0]  slot_busy;
  logic        wr_en;
  logic        wr_slot;
  logic [3:0]  wr_row;
  logic [3:0]  wr_col;
  logic [31:0] wr_data;
  logic        tone_done;
  logic        tone_slot;
  logic        tone_odd;
  logic [10:0] tone_group;

  vpc_recip u_recip (
    .clk         (clk),
    .rst_n       (rst_branch_n[RST_RECIP]),
    .run         (run),
    .test_mode   (test_mode),
    .start       (recip_start),
    .start_tag   (recip_tag),
    .start_diag  (beat_data),
    .start_floor (set_floor),
    .kill        (recip_kill),
    .kill_tag    (recip_kill_tag),
    .done        (recip_done),
    .done_tag    (recip_done_tag),
    .done_cr     (recip_cr),
    .done_ci     (recip_ci),
    .done_p      (recip_p)
  );

  vpc_norm u_norm (
    .clk            (clk),
    .rst_n          (rst_branch_n[RST_NORM]),
    .run            (run),
    .test_mode      (test_mode),
    .beat_valid     (beat_valid),
    .beat_cfg       (beat_cfg),
    .beat_row       (beat_row),
    .beat_col       (beat_col),
    .beat_odd       (beat_odd),
    .beat_group     (beat_group),
    .beat_data      (beat_data),
    .beat_take      (beat_take),
    .set_mask       (set_mask),
    .recip_start    (recip_start),
    .recip_tag      (recip_tag),
    .recip_kill     (recip_kill),
    .recip_kill_tag (recip_kill_tag),
    .recip_done     (recip_done),
    .recip_done_tag (recip_done_tag),
    .recip_cr       (recip_cr),
    .recip_ci       (recip_ci),
    .recip_p        (recip_p),
    .slot_busy      (slot_busy),
    .wr_en          (wr_en),
    .wr_slot        (wr_slot),
    .wr_row         (wr_row),
    .wr_col         (wr_col),
    .wr_data        (wr_data),
    .tone_done      (tone_done),
    .tone_slot      (tone_slot),
    .tone_odd       (tone_odd),
    .tone_group     (tone_group)
  );

  // BIST CONTROL
  logic [LANES-1:0]       bist_lane_sel;
  logic                   bist_row_sel;
  logic [1:0]             bist_shadow_sel;
  logic                   bist_macro_we;
  logic                   bist_macro_re;
  logic [8:0]             bist_macro_addr;
  logic [31:0]            bist_macro_wdata;
  logic [LANES-1:0][31:0] bist_lane_rdata;
  logic [31:0]            bist_row_rdata;
  logic [31:0]            bist_shadow_rdata_0;
  logic [31:0]            bist_shadow_rdata_1;
  logic [LANES-LANES/2:0] north_sel;
  logic                   north_we;
  logic                   north_re;
  logic [8:0]             north_addr;
  logic [31:0]            north_wdata;
  logic [LANES/2-1:0]     middle_sel;
  logic                   middle_we;
  logic                   middle_re;
  logic [7:0]             middle_addr;
  logic [31:0]            middle_wdata;
  logic [1:0]             south_sel;
  logic                   south_we;
  logic                   south_re;
  logic [8:0]             south_addr;
  logic [31:0]            south_wdata;
  logic                   bist_join_enable;
  logic [31:0]            bist_join_north;
  logic [31:0]            bist_join_middle;
  logic [31:0]            bist_join_south;

  vpc_bist #(
    .LANES         (LANES)
  ) u_bist (
    .clk           (clk),
    .rst_n         (rst_branch_n[RST_BIST]),
    .test_mode     (test_mode),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_rdata    (bist_rdata),
    .bist_active   (bist_active),
    .bist_clock_en (bist_clock_en),
    .lane_sel      (bist_lane_sel),
    .row_sel       (bist_row_sel),
    .shadow_sel    (bist_shadow_sel),
    .macro_we      (bist_macro_we),
    .macro_re      (bist_macro_re),
    .macro_addr    (bist_macro_addr),
    .macro_wdata   (bist_macro_wdata),
    .join_enable   (bist_join_enable),
    .join_north    (bist_join_north),
    .join_middle   (bist_join_middle),
    .join_south    (bist_join_south)
  );

  // BIST HUBS
  // The broadcast is registered once more in each band of banks, so that no net of it fans out across a
  // pair of macro rows: the upper lanes and the row bank in the north band, the lower lanes in the middle
  // band, and the shadow banks at the south edge.
  vpc_bist_hub #(
    .SELECTS   (LANES - LANES / 2 + 1)
  ) u_hub_north (
    .clk       (clk),
    .rst_n     (rst_branch_n[RST_BIST]),
    .test_mode (test_mode),
    .clock_en  (bist_clock_en),
    .sel       ({bist_lane_sel[LANES-1:LANES/2], bist_row_sel}),
    .we        (bist_macro_we),
    .re        (bist_macro_re),
    .addr      (bist_macro_addr),
    .wdata     (bist_macro_wdata),
    .sel_q     (north_sel),
    .we_q      (north_we),
    .re_q      (north_re),
    .addr_q    (north_addr),
    .wdata_q   (north_wdata)
  );

  // The lower lanes' banks have 256 words, so the middle hub drops the top address bit.
  vpc_bist_hub #(
    .SELECTS      (LANES / 2),
    .ADDRESS_BITS (8)
  ) u_hub_middle (
    .clk          (clk),
    .rst_n        (rst_branch_n[RST_BIST]),
    .test_mode    (test_mode),
    .clock_en     (bist_clock_en),
    .sel          (bist_lane_sel[LANES/2-1:0]),
    .we           (bist_macro_we),
    .re           (bist_macro_re),
    .addr         (bist_macro_addr[7:0]),
    .wdata        (bist_macro_wdata),
    .sel_q        (middle_sel),
    .we_q         (middle_we),
    .re_q         (middle_re),
    .addr_q       (middle_addr),
    .wdata_q      (middle_wdata)
  );

  vpc_bist_hub #(
    .SELECTS   (2)
  ) u_hub_south (
    .clk       (clk),
    .rst_n     (rst_branch_n[RST_BIST]),
    .test_mode (test_mode),
    .clock_en  (bist_clock_en),
    .sel       (bist_shadow_sel),
    .we        (bist_macro_we),
    .re        (bist_macro_re),
    .addr      (bist_macro_addr),
    .wdata     (bist_macro_wdata),
    .sel_q     (south_sel),
    .we_q      (south_we),
    .re_q      (south_re),
    .addr_q    (south_addr),
    .wdata_q   (south_wdata)
  );

  // ROW BANK
  logic        row_wr_en;
  logic [8:0]  row_wr_addr;
  logic [31:0] row_wr_data;
  logic        row_rd_en;
  logic [8:0]  row_rd_addr;
  logic [31:0] row_rd_data;

  vpc_sram_bank u_row_bank (
    .clk           (clk),
    .rst_n         (rst_branch_n[RST_ARRAY]),
    .test_mode     (test_mode),
    .bist_clock_en (bist_clock_en),
    .a_en          (row_wr_en),
    .a_addr        (row_wr_addr),
    .a_wdata       (row_wr_data),
    .b_en          (row_rd_en),
    .b_addr        (row_rd_addr),
    .b_rdata       (row_rd_data),
    .bist_sel      (north_sel[0]),
    .bist_we       (north_we),
    .bist_re       (north_re),
    .bist_addr     (north_addr),
    .bist_wdata    (north_wdata),
    .bist_rdata    (bist_row_rdata)
  );

  // PRODUCT ARRAY
  logic [1:0]  sh_busy;
  logic        lane_rd_valid;
  logic [7:0]  lane_rd_addr;
  logic        bc_valid;
  logic        bc_first;
  logic        bc_last;
  logic        bc_capture;
  logic [31:0] bc_data;
  logic        step_valid;
  logic [3:0]  step_row;
  logic [1:0]  step_pass;
  logic        step_odd;
  logic        step_bank;
  logic [10:0] step_group;
  logic        step_tone_last;

  vpc_array #(
    .LANES (LANES)
  ) u_array (
    .clk            (clk),
    .rst_n          (rst_branch_n[RST_ARRAY]),
    .run            (run),
    .test_mode      (test_mode),
    .tone_done      (tone_done),
    .tone_slot      (tone_slot),
    .tone_odd       (tone_odd),
    .tone_group     (tone_group),
    .slot_busy      (slot_busy),
    .sh_busy        (sh_busy),
    .wr_en          (wr_en),
    .wr_slot        (wr_slot),
    .wr_row         (wr_row),
    .wr_col         (wr_col),
    .wr_data        (wr_data),
    .row_wr_en      (row_wr_en),
    .row_wr_addr    (row_wr_addr),
    .row_wr_data    (row_wr_data),
    .row_rd_en      (row_rd_en),
    .row_rd_addr    (row_rd_addr),
    .row_rd_data    (row_rd_data),
    .lane_rd_valid  (lane_rd_valid),
    .lane_rd_addr   (lane_rd_addr),
    .bc_valid       (bc_valid),
    .bc_first       (bc_first),
    .bc_last        (bc_last),
    .bc_capture     (bc_capture),
    .bc_data        (bc_data),
    .step_valid     (step_valid),
    .step_row       (step_row),
    .step_pass      (step_pass),
    .step_odd       (step_odd),
    .step_bank      (step_bank),
    .step_group     (step_group),
    .step_tone_last (step_tone_last)
  );

  // LANE WRITE MAPPING
  // Entry a(i,j) goes to lane j % LANES at address {slot, j / LANES, i}.
  logic [PASS_BITS-1:0] lane_wr_pass;
  logic [7:0]           lane_wr_addr;

  // Lane l shifts its result into lane l-1, and lane 0 feeds the combiner. The end of the chain takes zeros.
  logic [LANES:0][23:0] chain_re;
  logic [LANES:0][23:0] chain_im;
  logic [LANES:0][31:0] chain_aij;

  assign chain_re[LANES] = '0;
  assign chain_im[LANES] = '0;
  assign chain_aij[LANES] = '0;

  assign lane_wr_pass = PASS_BITS'(wr_col / 4'(LANES));
  assign lane_wr_addr = 8'({wr_slot, lane_wr_pass, wr_row});

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    vpc_lane #(
      .LANE          (l),
      .LANES         (LANES)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_branch_n[RST_LANE + l]),
      .run           (run),
      .test_mode     (test_mode),
      .bist_clock_en (bist_clock_en),
      .a_en          (wr_en & (wr_col % 4'(LANES) == 4'(l))),
      .a_addr        (lane_wr_addr),
      .a_wdata       (wr_data),
      .bist_sel      ((l >= LANES / 2) ? north_sel[l - LANES / 2 + 1] : middle_sel[l % (LANES / 2)]),
      .bist_we       ((l >= LANES / 2) ? north_we : middle_we),
      .bist_re       ((l >= LANES / 2) ? north_re : middle_re),
      .bist_addr     ((l >= LANES / 2) ? north_addr[7:0] : middle_addr),
      .bist_wdata    ((l >= LANES / 2) ? north_wdata : middle_wdata),
      .bist_rdata    (bist_lane_rdata[l]),
      .rd_valid      (lane_rd_valid),
      .rd_addr       (lane_rd_addr),
      .bc_valid      (bc_valid),
      .bc_first      (bc_first),
      .bc_last       (bc_last),
      .bc_capture    (bc_capture),
      .bc_data       (bc_data),
      .next_re       (chain_re[l+1]),
      .next_im       (chain_im[l+1]),
      .next_aij      (chain_aij[l+1]),
      .res_re        (chain_re[l]),
      .res_im        (chain_im[l]),
      .res_aij       (chain_aij[l])
    );
  end

  // COMBINER
  logic        sh_wr_en;
  logic        sh_wr_bank;
  logic [8:0]  sh_wr_addr;
  logic [31:0] sh_wr_data;
  logic        sh_release;
  logic        sh_release_bank;
  logic [10:0] sh_release_group;

  vpc_combine #(
    .LANES (LANES)
  ) u_combine (
    .clk              (clk),
    .rst_n            (rst_branch_n[RST_COMBINE]),
    .run              (run),
    .test_mode        (test_mode),
    .step_valid       (step_valid),
    .step_row         (step_row),
    .step_pass        (step_pass),
    .step_odd         (step_odd),
    .step_bank        (step_bank),
    .step_group       (step_group),
    .step_tone_last   (step_tone_last),
    .res_re           (chain_re[0]),
    .res_im           (chain_im[0]),
    .res_aij          (chain_aij[0]),
    .sh_wr_en         (sh_wr_en),
    .sh_wr_bank       (sh_wr_bank),
    .sh_wr_addr       (sh_wr_addr),
    .sh_wr_data       (sh_wr_data),
    .sh_release       (sh_release),
    .sh_release_bank  (sh_release_bank),
    .sh_release_group (sh_release_group)
  );

  // OUTPUT LINK
  vpc_out_link u_out_link (
    .clk              (clk),
    .rst_n            (rst_branch_n[RST_OUT_LINK]),
    .link_run         (link_run),
    .link_clear_n     (link_clear_n),
    .run              (run),
    .test_mode        (test_mode),
    .bist_en          (bist_active),
    .bist_clock_en    (bist_clock_en),
    .sh_wr_en         (sh_wr_en),
    .sh_wr_bank       (sh_wr_bank),
    .sh_wr_addr       (sh_wr_addr),
    .sh_wr_data       (sh_wr_data),
    .sh_release       (sh_release),
    .sh_release_bank  (sh_release_bank),
    .sh_release_group (sh_release_group),
    .sh_busy          (sh_busy),
    .out_valid        (out_valid),
    .out_first        (out_first),
    .out_last         (out_last),
    .out_data         (out_data),
    .out_group        (out_group),
    .out_ready        (out_ready),
    .bist_sel         (south_sel),
    .bist_we          (south_we),
    .bist_re          (south_re),
    .bist_addr        (south_addr),
    .bist_wdata       (south_wdata),
    .bist_rdata_0     (bist_shadow_rdata_0),
    .bist_rdata_1     (bist_shadow_rdata_1)
  );

  // BIST READ JOIN
  // The upper lanes and the row bank face the north band, the lower lanes the middle band, and the
  // shadow banks the south edge.
  vpc_bist_join #(
    .WORDS     (LANES - LANES / 2 + 1)
  ) u_join_north (
    .clk       (clk),
    .test_mode (test_mode),
    .clock_en  (bist_clock_en),
    .enable    (bist_join_enable),
    .words     ({bist_lane_rdata[LANES-1:LANES/2], bist_row_rdata}),
    .joined    (bist_join_north)
  );

  vpc_bist_join #(
    .WORDS     (LANES / 2)
  ) u_join_middle (
    .clk       (clk),
    .test_mode (test_mode),
    .clock_en  (bist_clock_en),
    .enable    (bist_join_enable),
    .words     (bist_lane_rdata[LANES/2-1:0]),
    .joined    (bist_join_middle)
  );

  vpc_bist_join #(
    .WORDS     (2)
  ) u_join_south (
    .clk       (clk),
    .test_mode (test_mode),
    .clock_en  (bist_clock_en),
    .enable    (bist_join_enable),
    .words     ({bist_shadow_rdata_1, bist_shadow_rdata_0}),
    .joined    (bist_join_south)
  );

  // SCAN
  // The chains are stitched after placement, so the scan pins carry nothing here.
  logic [8:0] scan_unused;

  assign scan_unused = {scan_en, scan_in};
  assign scan_out = 8'd0;

  // CHECKS
  // Each check waits until the reset wrapper's flops are known: in a four-state simulation every register is
  // unknown until the clock has taken rst_n through the synchronizer.
  // A check that compares two edges skips a pair with a reset in test mode between them, which clears the
  // block with no edge. The synchronizer's flops shift on every edge, so one found low where the flop before
  // it was high at the previous edge was cleared between the two.
  let cleared_between_edges = |($past({u_reset_sync.meta_q, u_reset_sync.sync_q, u_reset_sync.core_q}) &
    ~{u_reset_sync.sync_q, u_reset_sync.core_q, u_reset_sync.link_q});

  // Every core gate and every functional SRAM access waits for run. BIST uses the macros' own test ports, so it is not checked here.
  // The front-end gates also open while the core is in reset, so that registers with nonzero reset values are cleared in simulation.
  core_gates_hold: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q})) !rst_branch_n[RST_IN_LINK] || run || !(u_in_link.u_gate.enable | u_cfg.u_gate.enable | u_recip.u_gate.enable | u_norm.u_gate.enable | u_array.u_gate.enable | u_combine.u_gate.enable | u_out_link.u_core_gate.enable));

  // No link output is high while the unit behind it is in reset. In mission mode the link hold comes one edge
  // before the unit's reset and lasts while it is asserted. A unit's reset that falls in test mode, or as
  // test mode ends, finds the link port registers cleared by test mode.
  in_link_idle_in_reset: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q})) rst_branch_n[RST_IN_LINK] || !in_ready);
  out_link_idle_in_reset: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q})) rst_branch_n[RST_OUT_LINK] || !out_valid);
  cfg_idle_in_reset: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q})) rst_branch_n[RST_CFG] || !cfg_err);
  in_link_held_first: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q}) || test_mode) $fell(rst_branch_n[RST_IN_LINK]) && !$past(test_mode) && !cleared_between_edges |->
    $past(!link_run));
  out_link_held_first: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q}) || test_mode) $fell(rst_branch_n[RST_OUT_LINK]) && !$past(test_mode) && !cleared_between_edges |->
    $past(!link_run));
  cfg_held_first: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q}) || test_mode) $fell(rst_branch_n[RST_CFG]) && !$past(test_mode) && !cleared_between_edges |->
    $past(!link_run));
  link_held_in_reset: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q}) || test_mode)
    !(rst_branch_n[RST_IN_LINK] & rst_branch_n[RST_CFG] & rst_branch_n[RST_OUT_LINK]) |-> !link_run);

  row_bank_hold: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q})) run || !(u_row_bank.a_en | u_row_bank.b_en));

  shadow_banks_hold: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q})) run || !(u_out_link.u_shadow_0.a_en | u_out_link.u_shadow_0.b_en | u_out_link.u_shadow_1.a_en | u_out_link.u_shadow_1.b_en));

  for (genvar l = 0; l < LANES; l++) begin : g_lane_check
    lane_hold: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q})) run || !(g_lane[l].u_lane.u_gate.enable | g_lane[l].u_lane.u_bank.a_en |
      g_lane[l].u_lane.u_bank.b_en | g_lane[l].u_lane.u_write_gate.enable | g_lane[l].u_lane.u_capture_gate.enable |
      g_lane[l].u_lane.u_result_gate.enable));
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer_check
    norm_buffer_hold: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q})) run ||
      !(u_norm.g_buffer[b].u_row_gate.enable | u_norm.g_buffer[b].u_coef_gate.enable));

    for (genvar c = 0; c < 16; c++) begin : g_word_check
      norm_word_hold: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q})) run || !u_norm.g_buffer[b].g_word[c].u_gate.enable);
    end
  end

  // The BIST gates open only with the mode register, for its exit count and in the BIST branch's reset.
  bist_gates_closed: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q}) || !rst_n)
    !rst_branch_n[RST_BIST] || u_bist.port_en_q || (u_bist.exit_count_q != 3'd0) || !(u_hub_north.u_gate.enable | u_hub_middle.u_gate.enable |
    u_hub_south.u_gate.enable | u_join_north.u_gate.enable | u_join_middle.u_gate.enable | u_join_south.u_gate.enable |
    u_row_bank.u_bist_gate.enable | u_out_link.u_shadow_0.u_bist_gate.enable | u_out_link.u_shadow_1.u_bist_gate.enable));

  for (genvar l = 0; l < LANES; l++) begin : g_lane_bist_check
    lane_bist_gate_closed: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q}) || !rst_n)
      !rst_branch_n[RST_BIST] || u_bist.port_en_q || (u_bist.exit_count_q != 3'd0) ||
      !g_lane[l].u_lane.u_bank.u_bist_gate.enable);
  end

  bist_one_access: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q})) !(bist_we && bist_re));

  // STALL HOLD
  // Each check names the port register instead of run, so that a hold one cycle late fails it. The lists hold
  // every core register, and scripts/check_stall_hold.py compares them with the registers of rtl/ and of the
  // synthesized netlist. Unpacked arrays are listed by element, because Verilator's $stable takes no unpacked array.
  in_link_holds: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q}) || !rst_branch_n[RST_IN_LINK]) !u_stall.ready_q |=> cleared_between_edges || $stable({
    u_in_link.skid_rd, u_in_link.position_q, u_in_link.group_q, u_in_link.due_q, u_in_link.beat_valid,
    u_in_link.beat_cfg, u_in_link.beat_first, u_in_link.beat_data, u_in_link.beat_row, u_in_link.beat_col,
    u_in_link.beat_odd, u_in_link.beat_group}));

  cfg_holds: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q}) || !rst_branch_n[RST_CFG]) !u_stall.ready_q |=> cleared_between_edges || $stable({
    u_cfg.line_en_q, u_cfg.line_en_parity_q, u_cfg.floor_q, u_cfg.floor_parity_q, u_cfg.hold_q, u_cfg.hold_parity_q,
    u_cfg.work_mask_q, u_cfg.work_floor_q, u_cfg.error_group_q}));

  recip_holds: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q}) || !rst_branch_n[RST_RECIP]) !u_stall.ready_q |=> cleared_between_edges || $stable({
    u_recip.valid_q, u_recip.tag_q,
    u_recip.hr_q[0], u_recip.hr_q[1], u_recip.hr_q[2], u_recip.hr_q[3], u_recip.hr_q[4], u_recip.hr_q[5],
    u_recip.hr_q[6], u_recip.hr_q[7], u_recip.hi_q[0], u_recip.hi_q[1], u_recip.hi_q[2], u_recip.hi_q[3],
    u_recip.hi_q[4], u_recip.hi_q[5], u_recip.hi_q[6], u_recip.hi_q[7],
    u_recip.floor0_q, u_recip.d2_q, u_recip.floor14_q, u_recip.m_q, u_recip.p2_q, u_recip.x3_q, u_recip.y3_q,
    u_recip.p3_q, u_recip.t4_q, u_recip.x4_q, u_recip.y4_q, u_recip.p4_q, u_recip.q5_q, u_recip.x5_q, u_recip.p5_q,
    u_recip.t6_q, u_recip.y6_q, u_recip.p6_q, u_recip.q7_q, u_recip.p7_q, u_recip.cr8_q, u_recip.ci8_q,
    u_recip.p8_q}));

  for (genvar b = 0; b < 2; b++) begin : g_buffer_holds
    norm_buffer_holds: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q}) || !rst_branch_n[RST_NORM]) !u_stall.ready_q |=> cleared_between_edges || $stable({
      u_norm.g_buffer[b].row_q, u_norm.g_buffer[b].odd_q, u_norm.g_buffer[b].group_q, u_norm.g_buffer[b].mask_q,
      u_norm.g_buffer[b].cr_q, u_norm.g_buffer[b].ci_q, u_norm.g_buffer[b].p_q}));

    for (genvar c = 0; c < 16; c++) begin : g_word_holds
      norm_word_holds: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q}) || !rst_branch_n[RST_NORM]) !u_stall.ready_q |=>
        cleared_between_edges || $stable(u_norm.g_buffer[b].g_word[c].entry_q));
    end
  end

  norm_holds: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q}) || !rst_branch_n[RST_NORM]) !u_stall.ready_q |=> cleared_between_edges || $stable({
    u_norm.full_q, u_norm.coef_valid_q, u_norm.fill_sel_q, u_norm.scan_sel_q,
    u_norm.scan_col_q, u_norm.slot_q, u_norm.s1_valid_q, u_norm.s1_hr_q, u_norm.s1_hi_q, u_norm.s1_cr_q,
    u_norm.s1_ci_q, u_norm.s1_tag_q, u_norm.s2_valid_q, u_norm.s2_rr_q, u_norm.s2_ii_q, u_norm.s2_ri_q,
    u_norm.s2_ir_q, u_norm.s2_tag_q, u_norm.s3_valid_q, u_norm.s3_re_q, u_norm.s3_im_q, u_norm.s3_tag_q,
    u_norm.wr_valid_q, u_norm.wr_last_q, u_norm.wr_slot, u_norm.wr_row, u_norm.wr_col, u_norm.wr_data,
    u_norm.tone_done_q, u_norm.tone_slot, u_norm.tone_odd, u_norm.tone_group}));

  array_holds: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q}) || !rst_branch_n[RST_ARRAY]) !u_stall.ready_q |=> cleared_between_edges || $stable({
    u_array.wr_en_q, u_array.wr_addr_q, u_array.wr_data_q, u_array.done_q, u_array.done_slot_q, u_array.done_odd_q,
    u_array.done_group_q, u_array.full_q, u_array.slot_odd_q, u_array.slot_group_q[0], u_array.slot_group_q[1],
    u_array.active_q, u_array.slot_q, u_array.next_slot_q, u_array.next_bank_q, u_array.odd_q, u_array.bank_q,
    u_array.count_q, u_array.group_q, u_array.issue1_q, u_array.first1_q, u_array.last1_q, u_array.capture1_q,
    u_array.end1_q, u_array.slot1_q, u_array.lane_addr1_q, u_array.issue2_q, u_array.first2_q, u_array.last2_q,
    u_array.capture2_q, u_array.end2_q, u_array.slot2_q, u_array.row_data2_q, u_array.bc_valid3_q,
    u_array.bc_first3_q, u_array.bc_last3_q, u_array.bc_capture3_q, u_array.bc_data3_q, u_array.step4_q,
    u_array.step5_q, u_array.step6_q, u_array.step7_q, u_array.step_row_q, u_array.step_pass_q, u_array.step_odd_q,
    u_array.step_bank_q, u_array.step_group_q, u_array.step_tone_last_q}));

  for (genvar l = 0; l < LANES; l++) begin : g_lane_holds
    lane_holds: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q}) || !rst_branch_n[RST_LANE + l]) !u_stall.ready_q |=> cleared_between_edges || $stable({
      g_lane[l].u_lane.wr_en_q, g_lane[l].u_lane.wr_addr_q, g_lane[l].u_lane.wr_data_q, g_lane[l].u_lane.rd_valid_q,
      g_lane[l].u_lane.col_valid_q, g_lane[l].u_lane.rd_addr_q, g_lane[l].u_lane.op_valid_q,
      g_lane[l].u_lane.op_first_q, g_lane[l].u_lane.op_last_q, g_lane[l].u_lane.op_capture_q, g_lane[l].u_lane.row_q,
      g_lane[l].u_lane.col_q, g_lane[l].u_lane.prod_valid_q, g_lane[l].u_lane.prod_first_q,
      g_lane[l].u_lane.prod_last_q, g_lane[l].u_lane.prod_capture_q, g_lane[l].u_lane.prod_rr_q,
      g_lane[l].u_lane.prod_ii_q, g_lane[l].u_lane.prod_ri_q, g_lane[l].u_lane.prod_ir_q, g_lane[l].u_lane.prod_col_q,
      g_lane[l].u_lane.term_valid_q, g_lane[l].u_lane.term_first_q, g_lane[l].u_lane.term_last_q,
      g_lane[l].u_lane.term_re_q, g_lane[l].u_lane.term_im_q, g_lane[l].u_lane.aij_q, g_lane[l].u_lane.acc_re_q,
      g_lane[l].u_lane.acc_im_q, g_lane[l].u_lane.shift_q, g_lane[l].u_lane.shift_count_q,
      g_lane[l].u_lane.res_re_q, g_lane[l].u_lane.res_im_q, g_lane[l].u_lane.res_aij_q}));
  end

  combine_holds: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q}) || !rst_branch_n[RST_COMBINE]) !u_stall.ready_q |=> cleared_between_edges || $stable({
    u_combine.sweep_q, u_combine.lane_q, u_combine.pick_valid_q, u_combine.pick_release_q, u_combine.pick_bank_q,
    u_combine.pick_addr_q, u_combine.pick_diag_q, u_combine.pick_re_q, u_combine.pick_im_q, u_combine.pick_aij_q,
    u_combine.release_bank_q, u_combine.release_group_q, u_combine.offset_valid_q, u_combine.offset_release_q,
    u_combine.offset_bank_q, u_combine.offset_addr_q, u_combine.offset_acc_re_q, u_combine.offset_acc_im_q,
    u_combine.offset_re_q, u_combine.offset_im_q, u_combine.sum_valid_q, u_combine.sum_release_q,
    u_combine.sum_bank_q, u_combine.sum_addr_q, u_combine.sum_re_q, u_combine.sum_im_q, u_combine.write_valid_q,
    u_combine.write_release_q, u_combine.write_bank_q, u_combine.write_addr_q, u_combine.write_data_q,
    u_combine.release_q}));

  out_link_holds: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q}) || !rst_branch_n[RST_OUT_LINK]) !u_stall.ready_q |=> cleared_between_edges || $stable({
    u_out_link.write_en_q, u_out_link.write_bank_q, u_out_link.write_addr_q, u_out_link.write_data_q,
    u_out_link.release_q, u_out_link.release_bank_q, u_out_link.release_group_q, u_out_link.stream_active,
    u_out_link.stream_bank, u_out_link.stream_addr, u_out_link.stream_group, u_out_link.wait_valid,
    u_out_link.wait_bank, u_out_link.wait_group, u_out_link.read_valid, u_out_link.read_bank, u_out_link.read_first,
    u_out_link.read_last, u_out_link.read_group, u_out_link.hold_valid, u_out_link.hold_bank, u_out_link.hold_first,
    u_out_link.hold_last, u_out_link.hold_group, u_out_link.hold_data_0, u_out_link.hold_data_1,
    u_out_link.skid_wr_ptr, u_out_link.skid_data[0], u_out_link.skid_data[1], u_out_link.skid_first[0],
    u_out_link.skid_first[1], u_out_link.skid_last[0], u_out_link.skid_last[1], u_out_link.skid_group[0],
    u_out_link.skid_group[1]}));

  // gates and SRAM enables
  // The front-end gates also open while their unit is in reset, and a BIST select opens a wrapper's gate.
  core_gates_closed: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q}) || !rst_n) u_stall.ready_q || !(
    (rst_branch_n[RST_IN_LINK] & u_in_link.u_gate.enable) | (rst_branch_n[RST_CFG] & u_cfg.u_gate.enable) |
    (rst_branch_n[RST_RECIP] & u_recip.u_gate.enable) | (rst_branch_n[RST_NORM] & u_norm.u_gate.enable) |
    u_array.u_gate.enable | u_combine.u_gate.enable | u_out_link.u_core_gate.enable));

  row_bank_closed: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q})) u_stall.ready_q ||
    !(u_row_bank.a_en | u_row_bank.b_en | (u_row_bank.u_gate.enable & !u_row_bank.bist_sel_q)));

  shadow_banks_closed: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q})) u_stall.ready_q ||
    !(u_out_link.u_shadow_0.a_en | u_out_link.u_shadow_0.b_en | u_out_link.u_shadow_1.a_en |
      u_out_link.u_shadow_1.b_en | (u_out_link.u_shadow_0.u_gate.enable & !u_out_link.u_shadow_0.bist_sel_q) |
      (u_out_link.u_shadow_1.u_gate.enable & !u_out_link.u_shadow_1.bist_sel_q)));

  for (genvar l = 0; l < LANES; l++) begin : g_lane_closed
    lane_closed: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q})) u_stall.ready_q ||
      !(g_lane[l].u_lane.u_gate.enable | g_lane[l].u_lane.u_bank.a_en | g_lane[l].u_lane.u_bank.b_en |
        (g_lane[l].u_lane.u_bank.u_gate.enable & !g_lane[l].u_lane.u_bank.bist_sel_q) |
        g_lane[l].u_lane.u_write_gate.enable | g_lane[l].u_lane.u_capture_gate.enable |
        g_lane[l].u_lane.u_result_gate.enable));
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer_closed
    norm_buffer_closed: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q})) u_stall.ready_q ||
      !(u_norm.g_buffer[b].u_row_gate.enable | u_norm.g_buffer[b].u_coef_gate.enable));

    for (genvar c = 0; c < 16; c++) begin : g_word_closed
      norm_word_closed: assert property (@(posedge clk) disable iff ($isunknown({u_reset_sync.core_q, u_reset_sync.link_q})) u_stall.ready_q || !u_norm.g_buffer[b].g_word[c].u_gate.enable);
    end
  end

endmodule
