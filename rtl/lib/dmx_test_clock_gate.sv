module dmx_test_clock_gate (
  input  logic clk,
  input  logic test_mode,
  output logic test_clk
);

  // Static enable only: test_mode changes only while clk_rst_n is low, when the clock mux holds
  // core_clk low, so a plain AND gate cannot cut a pulse. An integrated clock gate held open by
  // case analysis passes no rising edge in the flow's timing engine, which would leave the shift
  // paths behind it unrepaired. SLVT, like the clock tree's buffers.
  AND2x4_ASAP7_75t_SL u_and (
    .A(clk),
    .B(test_mode),
    .Y(test_clk)
  );

endmodule
