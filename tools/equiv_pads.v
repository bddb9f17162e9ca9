// ============================================================================
// equiv_pads.v  --  signal pad functions for the equivalence check
// ============================================================================

// The pad library marks these cells as pads, which eqcheck would compare as
// boxes at their pins. As plain buffers they let scan_en, held low at its
// port, reach the core.

module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut30mA (
  input  wire c2p,
  output wire pad
);

  assign pad = c2p;

endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
