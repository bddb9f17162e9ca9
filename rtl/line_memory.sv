// ============================================================================
// line_memory.sv  --  line SRAMs, port guard and read registers
// ============================================================================

module line_memory (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stress,
  input  logic             mem_hold,
  input  logic             bist_en,

  // port A: writer and classifier
  input  logic [7:0]       pa_men,
  input  logic [7:0]       pa_wen,
  input  logic [7:0][9:0]  pa_addr,
  input  logic [7:0][31:0] pa_wdata,
  output logic [7:0][31:0] pa_rdata,

  // port B: line reader
  input  logic [7:0]       pb_men,
  input  logic [7:0][9:0]  pb_addr,
  output logic [7:0][31:0] pb_rdata,

  // BIST ports
  input  logic [7:0]       ba_men,
  input  logic [7:0]       ba_wen,
  input  logic [7:0][9:0]  ba_addr,
  input  logic [7:0]       bb_men,
  input  logic [7:0][9:0]  bb_addr,
  input  logic [31:0]      bist_wdata
);

  for (genvar i = 0; i < 8; i++) begin : g_sram

    logic        a_enable;
    logic        a_write;
    logic        b_wanted;
    logic        same_word;
    logic        b_enable;
    logic [9:0]  b_address;
    logic [31:0] a_dout;
    logic [31:0] b_dout;
    logic [31:0] a_data;
    logic [31:0] b_data;
    logic        forward_1;
    logic        forward_2;

    // port enables
    assign a_enable  = !mem_hold && (pa_men[i] || stress);
    assign a_write   = !mem_hold && pa_men[i] && pa_wen[i];
    assign b_wanted  = !mem_hold && (pb_men[i] || stress);
    assign same_word = a_enable && (pa_addr[i] == pb_addr[i]);
    assign b_enable  = b_wanted && (!same_word || !pb_men[i]);

    // A stress read on port B moves to the neighbouring word instead of
    // being dropped, so that STRESS keeps port B busy in every cycle.
    assign b_address = {pb_addr[i][9:1], pb_addr[i][0] ^ (same_word && !pb_men[i])};

    sram_2p_1024x32 u_sram (
      .clk      (clk),
      .bist_en  (bist_en),
      .a_men    (a_enable),
      .a_wen    (a_write),
      .a_addr   (pa_addr[i]),
      .a_wdata  (pa_wdata[i]),
      .a_rdata  (a_dout),
      .b_men    (b_enable),
      .b_addr   (b_address),
      .b_rdata  (b_dout),
      .ba_men   (ba_men[i]),
      .ba_wen   (ba_wen[i]),
      .ba_addr  (ba_addr[i]),
      .ba_wdata (bist_wdata),
      .bb_men   (bb_men[i]),
      .bb_addr  (bb_addr[i])
    );

    // read registers at the SRAM pins
    always_ff @(posedge clk) begin
      a_data <= a_dout;
      b_data <= b_dout;
    end

    // A port B read that meets a port A read of the same word is dropped, and
    // port A's data is returned in its place two cycles later.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        forward_1 <= 1'b0;
        forward_2 <= 1'b0;
      end else begin
        forward_1 <= same_word && pb_men[i] && !a_write;
        forward_2 <= forward_1;
      end
    end

    assign pa_rdata[i] = a_data;
    assign pb_rdata[i] = forward_2 ? a_data : b_data;

  end

endmodule
