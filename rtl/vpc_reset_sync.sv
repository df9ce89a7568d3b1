// Reset synchronizer that takes both edges of the reset on the clock, with one release register per branch.
module vpc_reset_sync #(
  parameter int BRANCHES = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  output logic                link_run,
  output logic                link_clear_n,
  output logic [BRANCHES-1:0] rst_branch_n
);

  logic                test_clear_n;
  logic                meta_q;
  logic                sync_q;
  logic                core_q;
  logic                link_q;
  logic                hold_n;
  logic                rst_sync_n;
  logic [BRANCHES-1:0] release_q;

  // SYNCHRONIZER
  // In mission mode the port only reaches these flops' data input, so both the assertion and the release
  // of every reset happen on a clock edge. The clear pins take the port in test mode alone.
  vpc_reset_mux u_test_mux (
    .test_mode (test_mode),
    .port_n    (rst_n),
    .release_n (1'b1),
    .rst_n     (test_clear_n)
  );

  always_ff @(posedge clk or negedge test_clear_n) begin
    if (!test_clear_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
      core_q <= 1'b0;
      link_q <= 1'b0;
    end else begin
      meta_q <= rst_n;
      sync_q <= meta_q;
      core_q <= sync_q;
      link_q <= core_q;
    end
  end

  // LINK HOLD
  // The link port registers have no reset in mission mode. They load their reset values from one edge
  // before the core's reset asserts until the edge at which the core is released, however short the
  // reset, so every port output changes on a clock edge and no transfer is taken by logic in reset.
  // Test mode passes the port, and clears them through link_clear_n.
  assign hold_n = sync_q & core_q & link_q;
  assign link_clear_n = test_clear_n;

  vpc_reset_mux u_link_mux (
    .test_mode (test_mode),
    .port_n    (rst_n),
    .release_n (hold_n),
    .rst_n     (link_run)
  );

  // Scan drives the flops' reset pins straight from the port. Each select is one instantiated cell, so that
  // synthesis cannot merge it with the release logic and pass the port by another term in mission mode.
  vpc_reset_mux u_sync_mux (
    .test_mode (test_mode),
    .port_n    (rst_n),
    .release_n (core_q),
    .rst_n     (rst_sync_n)
  );

  // BRANCH REGISTERS
  // Each unit takes its reset from a register of its own, placed among its flops, so no reset net
  // crosses the die in the cycle of the release. All branches assert and release on the same edge.
  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        release_q[b] <= 1'b0;
      end else begin
        release_q[b] <= 1'b1;
      end
    end

    vpc_reset_mux u_mux (
      .test_mode (test_mode),
      .port_n    (rst_n),
      .release_n (release_q[b]),
      .rst_n     (rst_branch_n[b])
    );
  end

endmodule
