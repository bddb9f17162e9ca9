// ============================================================================
// RM_IHPSG13_2P_1024x32_c2_bm_bist.v  --  behavioural two-port 1024x32 SRAM with access checks
// ============================================================================

`timescale 1ns/1ps

module RM_IHPSG13_2P_1024x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [9:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [9:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [9:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [9:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

  localparam int WORDS = 1024;

  logic [31:0] memory [0:WORDS-1];
  logic [31:0] a_read_data;
  logic [31:0] b_read_data;

  assign A_DOUT = a_read_data;
  assign B_DOUT = b_read_data;

  // Port set selection
  wire        a_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [9:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire        b_clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_write   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_read    = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [9:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;

  wire a_active = a_enable && (a_write || a_read);
  wire b_active = b_enable && (b_write || b_read);

  // Fault injection for the memory test: bit 3 of word 5 stuck at 1 during one BIST session
  int bist_session;
  int fault_session;
  logic fault_on;

  assign fault_on = (fault_session > 0) && (bist_session == fault_session) && A_BIST_EN;

  function automatic logic [31:0] stored(input logic [31:0] old_word, input logic [31:0] new_word,
                                         input logic [31:0] mask, input logic [9:0] address);
    logic [31:0] word;
    word = (old_word & ~mask) | (new_word & mask);
    if (fault_on && address == 10'd5)
      word[3] = 1'b1;
    return word;
  endfunction

  // Random start contents
  initial begin
    bist_session = 0;
    fault_session = 0;
    void'($value$plusargs("sram_fault_2p=%d", fault_session));
    for (int i = 0; i < WORDS; i++)
      memory[i] = $urandom;
    a_read_data = $urandom;
    b_read_data = $urandom;
  end

  // Port A
  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      memory[a_address] <= stored(memory[a_address], a_data, a_mask, a_address);
      if (a_read)
        a_read_data <= stored(memory[a_address], a_data, a_mask, a_address);
    end else if (a_enable && a_read) begin
      a_read_data <= memory[a_address];
    end
  end

  // Port B
  always @(posedge b_clock) begin
    if (b_enable && b_write) begin
      memory[b_address] <= stored(memory[b_address], b_data, b_mask, b_address);
      if (b_read)
        b_read_data <= stored(memory[b_address], b_data, b_mask, b_address);
    end else if (b_enable && b_read) begin
      b_read_data <= memory[b_address];
    end
  end

  // The access checks are assertions, which the bench holds off until the
  // first reset ends, because the registers behind the pins start arbitrary.

  // Same-word rule
  always @(posedge a_clock) begin
    assert ((a_active && b_active && a_address == b_address) !== 1'b1)
      else $error("%m: ports A and B access word %0d in one cycle (A write %0d, B write %0d)", a_address, a_write, b_write);
  end

  // BIST_EN rule: no access in the two cycles on either side of a change
  logic a_history_valid = 1'b0;
  logic a_bist_last;
  logic a_access_1;
  logic a_access_2;
  int   a_after;

  always @(posedge A_CLK) begin
    logic access;
    access = A_MEN || A_BIST_MEN;
    if (a_history_valid) begin
      if (A_BIST_EN != a_bist_last) begin
        assert ((access || a_access_1 || a_access_2) !== 1'b1)
          else $error("%m: port A accessed within two cycles before A_BIST_EN changed to %0d", A_BIST_EN);
        a_after = 1;
        if (A_BIST_EN)
          bist_session = bist_session + 1;
      end else if (a_after > 0) begin
        assert (access !== 1'b1)
          else $error("%m: port A accessed within two cycles after A_BIST_EN changed to %0d", A_BIST_EN);
        a_after = a_after - 1;
      end
    end else begin
      a_after = 0;
      a_access_1 = 1'b0;
    end
    a_access_2 = a_access_1;
    a_access_1 = access;
    a_bist_last = A_BIST_EN;
    a_history_valid = 1'b1;
  end

  logic b_history_valid = 1'b0;
  logic b_bist_last;
  logic b_access_1;
  logic b_access_2;
  int   b_after;

  always @(posedge B_CLK) begin
    logic access;
    access = B_MEN || B_BIST_MEN;
    if (b_history_valid) begin
      if (B_BIST_EN != b_bist_last) begin
        assert ((access || b_access_1 || b_access_2) !== 1'b1)
          else $error("%m: port B accessed within two cycles before B_BIST_EN changed to %0d", B_BIST_EN);
        b_after = 1;
      end else if (b_after > 0) begin
        assert (access !== 1'b1)
          else $error("%m: port B accessed within two cycles after B_BIST_EN changed to %0d", B_BIST_EN);
        b_after = b_after - 1;
      end
    end else begin
      b_after = 0;
      b_access_1 = 1'b0;
    end
    b_access_2 = b_access_1;
    b_access_1 = access;
    b_bist_last = B_BIST_EN;
    b_history_valid = 1'b1;
  end

  // Port duty over the window given by +duty_from_ns and +duty_to_ns
  longint duty_from_ns;
  longint duty_to_ns;
  int     duty_min;
  logic   duty_window;
  longint a_cycles;
  longint a_busy;
  longint b_cycles;
  longint b_busy;

  initial begin
    duty_window = 1'b0;
    a_cycles = 0;
    a_busy = 0;
    b_cycles = 0;
    b_busy = 0;
    duty_min = 0;
    void'($value$plusargs("duty_min=%d", duty_min));
    if ($value$plusargs("duty_from_ns=%d", duty_from_ns) && $value$plusargs("duty_to_ns=%d", duty_to_ns)) begin
      #(duty_from_ns);
      duty_window = 1'b1;
      #(duty_to_ns - duty_from_ns);
      duty_window = 1'b0;
      $display("SRAM %m port A duty %0.1f%% (%0d of %0d cycles)",
               100.0 * a_busy / (a_cycles > 0 ? a_cycles : 1), a_busy, a_cycles);
      $display("SRAM %m port B duty %0.1f%% (%0d of %0d cycles)",
               100.0 * b_busy / (b_cycles > 0 ? b_cycles : 1), b_busy, b_cycles);
      if (duty_min > 0 && (a_cycles == 0 || 100 * a_busy < duty_min * a_cycles))
        $error("%m: port A duty below %0d%%", duty_min);
      if (duty_min > 0 && (b_cycles == 0 || 100 * b_busy < duty_min * b_cycles))
        $error("%m: port B duty below %0d%%", duty_min);
    end
  end

  always @(posedge A_CLK) begin
    if (duty_window) begin
      a_cycles <= a_cycles + 1;
      a_busy <= a_busy + (a_active ? 1 : 0);
    end
  end

  always @(posedge B_CLK) begin
    if (duty_window) begin
      b_cycles <= b_cycles + 1;
      b_busy <= b_busy + (b_active ? 1 : 0);
    end
  end

endmodule
