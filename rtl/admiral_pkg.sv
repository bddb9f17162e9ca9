// ============================================================================
// admiral_pkg.sv  --  shared constants and register map
// ============================================================================

package admiral_pkg;

  // Sizing
  localparam int H_TAPS = 3;
  localparam int OUT_W  = 1600;
  localparam int OUT_H  = 900;

  // Output sideband: {de, hs, vs, kind[1:0]}
  localparam int SB_W = 5;

  localparam logic [1:0] KIND_BLANK  = 2'd0;
  localparam logic [1:0] KIND_SCALED = 2'd1;
  localparam logic [1:0] KIND_BLACK  = 2'd2;
  localparam logic [1:0] KIND_BG     = 2'd3;

  // Register addresses
  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_CTRL        = 7'h01;
  localparam logic [6:0] REG_STATUS      = 7'h02;
  localparam logic [6:0] REG_BIST_STATUS = 7'h03;
  localparam logic [6:0] REG_IN_WIDTH    = 7'h04;
  localparam logic [6:0] REG_IN_HEIGHT   = 7'h05;
  localparam logic [6:0] REG_H_STEP      = 7'h06;
  localparam logic [6:0] REG_H_INIT      = 7'h07;
  localparam logic [6:0] REG_V_STEP      = 7'h08;
  localparam logic [6:0] REG_V_INIT      = 7'h09;
  localparam logic [6:0] REG_CLS_THRESH  = 7'h0A;
  localparam logic [6:0] REG_CLS_REGION  = 7'h0B;
  localparam logic [6:0] REG_OUT_HSYNC   = 7'h10;
  localparam logic [6:0] REG_OUT_HBLANK  = 7'h11;
  localparam logic [6:0] REG_OUT_HTOTAL  = 7'h12;
  localparam logic [6:0] REG_OUT_VSYNC   = 7'h13;
  localparam logic [6:0] REG_OUT_VBP     = 7'h14;
  localparam logic [6:0] REG_OUT_VFP     = 7'h15;
  localparam logic [6:0] REG_OUT_VTOTAL  = 7'h16;
  localparam logic [6:0] REG_BG_RG       = 7'h17;
  localparam logic [6:0] REG_BG_B        = 7'h18;
  localparam logic [6:0] REG_COEF_ADDR   = 7'h20;
  localparam logic [6:0] REG_COEF_DATA0  = 7'h21;
  localparam logic [6:0] REG_COEF_DATA1  = 7'h22;
  localparam logic [6:0] REG_COEF_DATA2  = 7'h23;
  localparam logic [6:0] REG_COEF_DATA3  = 7'h24;
  localparam logic [6:0] REG_IN_ACTIVE   = 7'h30;
  localparam logic [6:0] REG_IN_PERIOD   = 7'h31;
  localparam logic [6:0] REG_IN_LINES    = 7'h32;

  localparam logic [15:0] CHIP_ID = 16'hAD51;

  // Free-run time-out: 50 ms of clk_core
  localparam int unsigned TIMEOUT_CYCLES = 5_000_000;

endpackage
