// ============================================================================
// coef_memory.sv  --  coefficient SRAMs, read registers and write queue
// ============================================================================

module coef_memory
  import admiral_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   stress,
  input  logic                   mem_hold,
  input  logic                   bist_en,

  input  logic                   coef_ren,
  input  logic [5:0]             coef_vaddr,
  input  logic [5:0]             coef_haddr,

  input  logic                   coef_wr,
  input  logic                   coef_sel,
  input  logic [5:0]             coef_addr,
  input  logic [63:0]            coef_wdata,
  output logic                   coef_pending,
  output logic                   coef_drop_pulse,

  output logic [3:0][9:0]        cv,
  output logic [H_TAPS-1:0][9:0] ch,
  output logic [63:0]            rdata_v,
  output logic [63:0]            rdata_h,

  input  logic                   bv_men,
  input  logic                   bv_wen,
  input  logic [5:0]             bv_addr,
  input  logic                   bh_men,
  input  logic                   bh_wen,
  input  logic [5:0]             bh_addr,
  input  logic [63:0]            bist_wdata
);

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------

  // One entry. A write that finds the entry pending is dropped, even in the
  // cycle in which the entry goes into its SRAM, so software sees one rule.
  logic        queue_sel;
  logic [5:0]  queue_addr;
  logic [63:0] queue_data;
  logic        queue_accept;
  logic        queue_write;

  assign queue_accept = coef_wr && !coef_pending;
  assign queue_write  = coef_pending && !coef_ren && !mem_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_pending    <= 1'b0;
      coef_drop_pulse <= 1'b0;
    end else begin
      coef_drop_pulse <= coef_wr && coef_pending;

      if (queue_accept) begin
        coef_pending <= 1'b1;
      end else if (queue_write) begin
        coef_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_sel  <= 1'b0;
      queue_addr <= 6'd0;
      queue_data <= 64'd0;
    end else if (queue_accept) begin
      queue_sel  <= coef_sel;
      queue_addr <= coef_addr;
      queue_data <= coef_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM controls
  // --------------------------------------------------------------------------

  // Under STRESS a port with nothing to do reads at the queue address and the
  // data is discarded. mem_hold blocks every functional access for the BIST.
  logic       vertical_write;
  logic       horizontal_write;
  logic       vertical_men;
  logic       horizontal_men;
  logic [5:0] vertical_addr;
  logic [5:0] horizontal_addr;

  assign vertical_write   = queue_write && !queue_sel;
  assign horizontal_write = queue_write && queue_sel;

  assign vertical_men   = !mem_hold && (coef_ren || stress || vertical_write);
  assign horizontal_men = !mem_hold && (coef_ren || stress || horizontal_write);

  // The class bit reaches the address pins through this mux alone.
  assign vertical_addr   = coef_ren ? coef_vaddr : queue_addr;
  assign horizontal_addr = coef_ren ? coef_haddr : queue_addr;

  // --------------------------------------------------------------------------
  // SRAMs
  // --------------------------------------------------------------------------

  logic [63:0] vertical_dout;
  logic [63:0] horizontal_dout;

  sram_1p_64x64 u_vertical_sram (
    .clk     (clk),
    .bist_en (bist_en),
    .men     (vertical_men),
    .wen     (vertical_write),
    .addr    (vertical_addr),
    .wdata   (queue_data),
    .rdata   (vertical_dout),
    .bmen    (bv_men),
    .bwen    (bv_wen),
    .baddr   (bv_addr),
    .bwdata  (bist_wdata)
  );

  sram_1p_64x64 u_horizontal_sram (
    .clk     (clk),
    .bist_en (bist_en),
    .men     (horizontal_men),
    .wen     (horizontal_write),
    .addr    (horizontal_addr),
    .wdata   (queue_data),
    .rdata   (horizontal_dout),
    .bmen    (bh_men),
    .bwen    (bh_wen),
    .baddr   (bh_addr),
    .bwdata  (bist_wdata)
  );

  // --------------------------------------------------------------------------
  // Read registers
  // --------------------------------------------------------------------------

  // Straight from DOUT with no logic in front, placed at the SRAM pins.
  always_ff @(posedge clk) begin
    rdata_v <= vertical_dout;
    rdata_h <= horizontal_dout;
  end

  // Taps
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      cv[t] = rdata_v[10*t +: 10];
    end

    for (int t = 0; t < H_TAPS; t++) begin
      ch[t] = rdata_h[10*t +: 10];
    end
  end

endmodule
