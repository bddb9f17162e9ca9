// ============================================================================
// pad_supply.sv  --  core or IO supply pad
// ============================================================================

module pad_supply #(
  parameter string KIND = "VDD"
) ();

  // Supply pads drive no signal, so each instance is kept explicitly
  if (KIND == "VDD") begin : gen_vdd
    (* keep, dont_touch *) sg13g2_IOPadVdd u_cell ();
  end else if (KIND == "VSS") begin : gen_vss
    (* keep, dont_touch *) sg13g2_IOPadVss u_cell ();
  end else if (KIND == "IOVDD") begin : gen_iovdd
    (* keep, dont_touch *) sg13g2_IOPadIOVdd u_cell ();
  end else if (KIND == "IOVSS") begin : gen_iovss
    (* keep, dont_touch *) sg13g2_IOPadIOVss u_cell ();
  end else begin : gen_unknown
    $error("pad_supply: KIND must be VDD, VSS, IOVDD or IOVSS");
  end

endmodule
