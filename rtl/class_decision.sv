// ============================================================================
// class_decision.sv  --  one-cycle class loop into the coefficient addresses
// ============================================================================

module class_decision (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            win_valid,
  input  logic            win_first,
  input  logic [3:0][7:0] win_tag,
  input  logic [4:0]      win_ph,
  input  logic [4:0]      win_pv,

  input  logic [2:0]      cls_sharp,
  input  logic [4:0]      reg_hi,
  input  logic [4:0]      reg_lo,

  output logic            coef_ren,
  output logic [5:0]      coef_vaddr,
  output logic [5:0]      coef_haddr
);

  // --------------------------------------------------------------------------
  // Loop state
  // --------------------------------------------------------------------------

  logic       left;
  logic       region;
  logic [4:0] count;
  logic [4:0] position;

  logic       sharp;

  // --------------------------------------------------------------------------
  // Precomputed from registers only
  // --------------------------------------------------------------------------

  // Votes
  logic [2:0] votes;

  assign votes = 3'(win_tag[0][7]) + 3'(win_tag[1][7]) + 3'(win_tag[2][7]) + 3'(win_tag[3][7]);

  // Class for a score of votes + 0, + 1 and + 2
  logic sharp_plus0;
  logic sharp_plus1;
  logic sharp_plus2;

  assign sharp_plus0 = {1'b0, votes} >= {1'b0, cls_sharp};
  assign sharp_plus1 = ({1'b0, votes} + 4'd1) >= {1'b0, cls_sharp};
  assign sharp_plus2 = ({1'b0, votes} + 4'd2) >= {1'b0, cls_sharp};

  // The first pixel of a line sees left = 0 and region = 0, so it always takes votes + 0.
  logic sharp_one;
  logic sharp_two;

  assign sharp_one = win_first ? sharp_plus0 : sharp_plus1;
  assign sharp_two = win_first ? sharp_plus0 : sharp_plus2;

  // Region position, count and state as this pixel sees them
  logic       region_end;
  logic [4:0] count_now;
  logic       region_now;

  assign region_end = !win_first && (position == 5'd31);
  assign count_now  = win_first ? 5'd0 : count;
  assign region_now = win_first ? 1'b0 : region;

  // Region state at the region end, for either class
  logic [5:0] total_sharp;
  logic [5:0] total_smooth;
  logic       region_if_sharp;
  logic       region_if_smooth;

  assign total_sharp  = {1'b0, count_now} + 6'd1;
  assign total_smooth = {1'b0, count_now};

  always_comb begin
    if (total_sharp >= {1'b0, reg_hi}) begin
      region_if_sharp = 1'b1;
    end else if (total_sharp <= {1'b0, reg_lo}) begin
      region_if_sharp = 1'b0;
    end else begin
      region_if_sharp = region_now;
    end

    if (total_smooth >= {1'b0, reg_hi}) begin
      region_if_smooth = 1'b1;
    end else if (total_smooth <= {1'b0, reg_lo}) begin
      region_if_smooth = 1'b0;
    end else begin
      region_if_smooth = region_now;
    end
  end

  // --------------------------------------------------------------------------
  // Class loop
  // --------------------------------------------------------------------------

  // Critical path: left and region registers through one 4:1 mux to the class,
  // which drives the SRAM address pins and the loop registers in the same cycle.
  always_comb begin
    case ({left, region})
      2'b00:   sharp = sharp_plus0;
      2'b11:   sharp = sharp_two;
      default: sharp = sharp_one;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left     <= 1'b0;
      region   <= 1'b0;
      count    <= 5'd0;
      position <= 5'd0;
    end else if (win_valid) begin
      left <= sharp;

      if (region_end) begin
        region <= sharp ? region_if_sharp : region_if_smooth;
        count  <= 5'd0;
      end else begin
        region <= region_now;
        count  <= sharp ? count_now + 5'd1 : count_now;
      end

      position <= (win_first ? 5'd0 : position) + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient addresses
  // --------------------------------------------------------------------------

  assign coef_ren   = win_valid;
  assign coef_vaddr = {sharp, win_pv};
  assign coef_haddr = {sharp, win_ph};

endmodule
