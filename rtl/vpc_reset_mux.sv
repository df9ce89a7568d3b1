// Test-mode select of one reset net, kept as a single multiplexer cell.
module vpc_reset_mux (
  input  logic test_mode,
  input  logic port_n,
  input  logic release_n,
  output logic rst_n
);

  sg13g2_mux2_1 u_cell (
    .A0 (release_n),
    .A1 (port_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
