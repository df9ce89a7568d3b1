// Reset synchronizer with asynchronous assertion, a two-flop release and one release register per branch.
module vpc_reset_sync #(
  parameter int BRANCHES = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  output logic [BRANCHES-1:0] rst_branch_n
);

  logic                meta_q;
  logic                sync_q;
  logic                rst_sync_n;
  logic [BRANCHES-1:0] release_q;

  // RELEASE CHAIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Scan drives the flops' reset pins straight from the port. Each select is one instantiated cell, so that
  // synthesis cannot merge it with the release logic and pass the port by another term in mission mode.
  vpc_reset_mux u_sync_mux (
    .test_mode (test_mode),
    .port_n    (rst_n),
    .release_n (sync_q),
    .rst_n     (rst_sync_n)
  );

  // BRANCH REGISTERS
  // Each unit takes its release from a register of its own, placed among its flops, so no reset net
  // crosses the die in the cycle of the release. All branches release on the same edge.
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
