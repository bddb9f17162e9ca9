// ============================================================================
// RM_IHPSG13_1P_64x64_c2_bm_bist.v  --  behavioural single-port 64x64 SRAM with access checks
// ============================================================================

`timescale 1ns/1ps

module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [5:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [5:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

  localparam int WORDS = 64;

  logic [63:0] memory [0:WORDS-1];
  logic [63:0] read_data;

  assign A_DOUT = read_data;

  // Port set selection
  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [5:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire active = enable && (write || read);

  // Fault injection for the memory test: bit 3 of word 5 stuck at 1 during one BIST session
  int bist_session;
  int fault_session;
  logic fault_on;

  assign fault_on = (fault_session > 0) && (bist_session == fault_session) && A_BIST_EN;

  function automatic logic [63:0] stored(input logic [63:0] old_word, input logic [63:0] new_word,
                                         input logic [63:0] write_mask, input logic [5:0] word_address);
    logic [63:0] word;
    word = (old_word & ~write_mask) | (new_word & write_mask);
    if (fault_on && word_address == 6'd5)
      word[3] = 1'b1;
    return word;
  endfunction

  // Random start contents
  initial begin
    bist_session = 0;
    fault_session = 0;
    void'($value$plusargs("sram_fault_1p=%d", fault_session));
    for (int i = 0; i < WORDS; i++)
      memory[i] = {$urandom, $urandom};
    read_data = {$urandom, $urandom};
  end

  // Access
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= stored(memory[address], data, mask, address);
      if (read)
        read_data <= stored(memory[address], data, mask, address);
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

  // BIST_EN rule: no access in the two cycles on either side of a change.
  // It is an assertion, which the bench holds off until the first reset ends,
  // because the registers behind the pins start arbitrary.
  logic history_valid = 1'b0;
  logic bist_last;
  logic access_1;
  logic access_2;
  int   after;

  always @(posedge A_CLK) begin
    logic access;
    access = A_MEN || A_BIST_MEN;
    if (history_valid) begin
      if (A_BIST_EN != bist_last) begin
        assert ((access || access_1 || access_2) !== 1'b1)
          else $error("%m: accessed within two cycles before A_BIST_EN changed to %0d", A_BIST_EN);
        after = 1;
        if (A_BIST_EN)
          bist_session = bist_session + 1;
      end else if (after > 0) begin
        assert (access !== 1'b1)
          else $error("%m: accessed within two cycles after A_BIST_EN changed to %0d", A_BIST_EN);
        after = after - 1;
      end
    end else begin
      after = 0;
      access_1 = 1'b0;
    end
    access_2 = access_1;
    access_1 = access;
    bist_last = A_BIST_EN;
    history_valid = 1'b1;
  end

  // Port duty over the window given by +duty_from_ns and +duty_to_ns
  longint duty_from_ns;
  longint duty_to_ns;
  int     duty_min;
  logic   duty_window;
  longint cycles;
  longint busy;

  initial begin
    duty_window = 1'b0;
    cycles = 0;
    busy = 0;
    duty_min = 0;
    void'($value$plusargs("duty_min=%d", duty_min));
    if ($value$plusargs("duty_from_ns=%d", duty_from_ns) && $value$plusargs("duty_to_ns=%d", duty_to_ns)) begin
      #(duty_from_ns);
      duty_window = 1'b1;
      #(duty_to_ns - duty_from_ns);
      duty_window = 1'b0;
      $display("SRAM %m port A duty %0.1f%% (%0d of %0d cycles)",
               100.0 * busy / (cycles > 0 ? cycles : 1), busy, cycles);
      if (duty_min > 0 && (cycles == 0 || 100 * busy < duty_min * cycles))
        $error("%m: port A duty below %0d%%", duty_min);
    end
  end

  always @(posedge A_CLK) begin
    if (duty_window) begin
      cycles <= cycles + 1;
      busy <= busy + (active ? 1 : 0);
    end
  end

endmodule
