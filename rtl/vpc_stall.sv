// Output-ready port register that holds the whole core one cycle later.
module vpc_stall (
  input  logic clk,
  input  logic rst_n,
  input  logic out_ready,
  output logic run
);

  logic ready_q;

  // PORT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= out_ready;
    end
  end

  assign run = ready_q;

endmodule
