// ============================================================================
// sram_1p_64x64.sv  --  single-port 64x64 coefficient SRAM
// ============================================================================

module sram_1p_64x64 (
  input  logic        clk,
  input  logic        bist_en,

  // Functional port
  input  logic        men,
  input  logic        wen,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // BIST port
  input  logic        bmen,
  input  logic        bwen,
  input  logic [5:0]  baddr,
  input  logic [63:0] bwdata
);

  // Read whenever enabled and not writing, so no write-through cycle exists
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (men & ~wen),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bmen),
    .A_BIST_WEN  (bwen),
    .A_BIST_REN  (bmen & ~bwen),
    .A_BIST_ADDR (baddr),
    .A_BIST_DIN  (bwdata),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
