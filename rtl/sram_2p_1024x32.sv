// ============================================================================
// sram_2p_1024x32.sv  --  two-port 1024x32 line SRAM
// ============================================================================

module sram_2p_1024x32 (
  input  logic        clk,
  input  logic        bist_en,

  // Port A, functional
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [9:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,

  // Port B, functional read only
  input  logic        b_men,
  input  logic [9:0]  b_addr,
  output logic [31:0] b_rdata,

  // Port A, BIST
  input  logic        ba_men,
  input  logic        ba_wen,
  input  logic [9:0]  ba_addr,
  input  logic [31:0] ba_wdata,

  // Port B, BIST read only
  input  logic        bb_men,
  input  logic [9:0]  bb_addr
);

  // Read whenever enabled and not writing, so no write-through cycle exists
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_men & ~a_wen),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (ba_men),
    .A_BIST_WEN  (ba_wen),
    .A_BIST_REN  (ba_men & ~ba_wen),
    .A_BIST_ADDR (ba_addr),
    .A_BIST_DIN  (ba_wdata),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (b_men),
    .B_ADDR      (b_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bb_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bb_men),
    .B_BIST_ADDR (bb_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
