// ============================================================================
// test_ctrl.sv  --  test mode decode and BIST autostart
// ============================================================================

module test_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] test_mode,
  output logic       func_mode,
  output logic       shift_mode,
  output logic       bist_mode,
  output logic       bist_autostart
);

  // ==========================================================================
  // Mode decode
  // ==========================================================================

  // Decoded straight from the pins: a mode held in a flop would be scanned
  // through during shift and change the clocking under the chains
  assign shift_mode = (test_mode == 2'b01);
  assign bist_mode  = (test_mode == 2'b10);
  assign func_mode  = ~shift_mode & ~bist_mode;

  // ==========================================================================
  // BIST start after reset
  // ==========================================================================

  logic reset_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  // One pulse in the first cycle after the core reset is released
  assign bist_autostart = bist_mode & ~reset_done;

endmodule
