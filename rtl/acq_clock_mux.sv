// Clock multiplexer that selects the scan clock in test mode.
module acq_clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic test_mode,
  output logic clock
);

  sky130_fd_sc_hd__mux2_4 u_cell (
    .A0 (functional_clock),
    .A1 (test_clock),
    .S  (test_mode),
    .X  (clock)
  );

endmodule
