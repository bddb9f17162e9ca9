// ============================================================================
// scan_tie.sv  --  placeholder driver for a scan chain output
// ============================================================================

module scan_tie (
  output logic out
);

  (* keep, dont_touch *) wire low;

  // Kept so that chain stitching can reconnect the buffer input after placement
  (* keep, dont_touch *) sg13g2_tielo u_tie (
    .L_LO (low)
  );

  (* keep, dont_touch *) sg13g2_buf_1 u_buffer (
    .A (low),
    .X (out)
  );

endmodule
