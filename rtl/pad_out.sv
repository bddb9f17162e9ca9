// ============================================================================
// pad_out.sv  --  30 mA output pad
// ============================================================================

module pad_out (
  input  logic core,
  output wire  pad
);

  sg13g2_IOPadOut30mA u_cell (
    .c2p (core),
    .pad (pad)
  );

endmodule
