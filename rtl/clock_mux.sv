// ============================================================================
// clock_mux.sv  --  static two-input clock multiplexer
// ============================================================================

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // The select is a test pin that never changes while either clock runs
  sg13g2_mux2_2 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (sel),
    .X  (clk_out)
  );

endmodule
