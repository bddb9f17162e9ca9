// ============================================================================
// admiral_tb_spi.svh  --  SPI master and register mirror of the bench
// ============================================================================

// ============================================================================
// Register mirror
// ============================================================================

logic [15:0] mirror [0:127];

function automatic logic [15:0] register_mask(input logic [6:0] address);
  case (address)
    REG_CTRL:                      return 16'h002F;
    REG_IN_WIDTH, REG_IN_HEIGHT:   return 16'h0FFF;
    REG_H_STEP, REG_H_INIT:        return 16'hFFFF;
    REG_V_STEP, REG_V_INIT:        return 16'hFFFF;
    REG_CLS_THRESH:                return 16'hFFFF;
    REG_CLS_REGION:                return 16'h1FFF;
    REG_OUT_HSYNC:                 return 16'h00FF;
    REG_OUT_HBLANK:                return 16'h03FF;
    REG_OUT_HTOTAL:                return 16'h0FFF;
    REG_OUT_VSYNC:                 return 16'h000F;
    REG_OUT_VBP, REG_OUT_VFP:      return 16'h003F;
    REG_OUT_VTOTAL:                return 16'h07FF;
    REG_BG_RG:                     return 16'hFFFF;
    REG_BG_B:                      return 16'h00FF;
    REG_COEF_ADDR:                 return 16'h007F;
    7'h21, 7'h22, 7'h23, 7'h24:    return 16'hFFFF;
    default:                       return 16'h0000;
  endcase
endfunction

function automatic void mirror_reset();
  for (int i = 0; i < 128; i++)
    mirror[i] = 16'h0000;
  mirror[REG_ID]         = 16'hAD51;
  mirror[REG_IN_WIDTH]   = 16'd1024;
  mirror[REG_IN_HEIGHT]  = 16'd768;
  mirror[REG_H_STEP]     = 16'h2000;
  mirror[REG_V_STEP]     = 16'h2000;
  mirror[REG_CLS_THRESH] = 16'h3044;
  mirror[REG_CLS_REGION] = 16'h08A3;
  mirror[REG_OUT_HSYNC]  = 16'd32;
  mirror[REG_OUT_HBLANK] = 16'd64;
  mirror[REG_OUT_HTOTAL] = 16'd1760;
  mirror[REG_OUT_VSYNC]  = 16'd3;
  mirror[REG_OUT_VBP]    = 16'd20;
  mirror[REG_OUT_VFP]    = 16'd3;
  mirror[REG_OUT_VTOTAL] = 16'd926;
endfunction

function automatic logic [6:0] next_address(input logic [6:0] address);
  if (address == REG_COEF_DATA3)
    return REG_COEF_DATA0;
  return address + 7'd1;
endfunction

function automatic void mirror_write(input logic [6:0] address, input logic [15:0] data);
  if (address == REG_STATUS || address == REG_BIST_STATUS || address == REG_ID)
    return;
  mirror[address] = data & register_mask(address);
  if (address == REG_COEF_DATA3)
    mirror[REG_COEF_ADDR] = {mirror[REG_COEF_ADDR][15:7], mirror[REG_COEF_ADDR][6:0] + 7'd1};
endfunction

// ============================================================================
// Frames
// ============================================================================

real  spi_half_ns     = 25.0;
real  spi_gap_ns      = 50.0;
logic spi_busy        = 1'b0;
int   spi_edges       = 0;
logic spi_miso_after  = 1'b0;
bit   spi_out [$];
bit   spi_in  [$];

// mode 0: MOSI set on the falling edge, both sides sample on the rising edge
task automatic spi_bit(input bit out_bit, output bit in_bit);
  spi_mosi = out_bit;
  #(spi_half_ns);
  in_bit = spi_miso;
  clk_spi = 1'b1;
  spi_edges = spi_edges + 1;
  #(spi_half_ns);
  clk_spi = 1'b0;
endtask

// spi_cs_n rises with the last falling edge, half a period after the last rising edge
task automatic spi_frame();
  bit sampled;
  wait (!spi_busy);
  spi_busy = 1'b1;
  spi_in = {};
  spi_edges = 0;
  spi_cs_n = 1'b0;
  foreach (spi_out[i]) begin
    spi_bit(spi_out[i], sampled);
    spi_in.push_back(sampled);
  end
  spi_miso_after = spi_miso;
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  #(spi_gap_ns);
  spi_busy = 1'b0;
endtask

function automatic void spi_push(input logic [15:0] value, input int bits);
  for (int i = bits - 1; i >= 0; i--)
    spi_out.push_back(value[i]);
endfunction

function automatic real spi_frame_ns(input int bits);
  return bits * 2.0 * spi_half_ns + spi_gap_ns;
endfunction

// ============================================================================
// Register access
// ============================================================================

task automatic reg_write_burst(input logic [6:0] address, input logic [15:0] words [$]);
  logic [6:0] target;
  spi_out = {};
  spi_push(16'd0, 1);
  spi_push({9'd0, address}, 7);
  foreach (words[i])
    spi_push(words[i], 16);
  spi_frame();
  foreach (spi_in[i])
    if (spi_in[i]) begin
      report_error($sformatf("spi_miso high at clock %0d of a write frame to 0x%02h", i + 1, address));
      break;
    end
  target = address;
  foreach (words[i]) begin
    mirror_write(target, words[i]);
    target = next_address(target);
  end
endtask

task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
  reg_write_burst(address, '{data});
endtask

task automatic reg_read(input logic [6:0] address, output logic [15:0] data);
  spi_out = {};
  spi_push(16'd1, 1);
  spi_push({9'd0, address}, 7);
  spi_push(16'd0, 8);
  spi_push(16'd0, 16);
  spi_frame();
  for (int i = 0; i < 16; i++)
    if (spi_in[i]) begin
      report_error($sformatf("spi_miso high at clock %0d of a read of 0x%02h, before the data bits", i + 1, address));
      break;
    end
  for (int i = 0; i < 16; i++)
    data[15 - i] = spi_in[16 + i];
  if (spi_miso_after)
    report_error($sformatf("spi_miso still high after the last data bit of a read of 0x%02h", address));
endtask

task automatic reg_expect(input logic [6:0] address, input logic [15:0] expected, input logic [15:0] mask = 16'hFFFF);
  logic [15:0] data;
  reg_read(address, data);
  if ((data & mask) !== (expected & mask))
    report_error($sformatf("register 0x%02h reads 0x%04h, expected 0x%04h (mask 0x%04h)", address, data, expected, mask));
endtask

task automatic read_status(output logic [15:0] status);
  reg_read(REG_STATUS, status);
endtask

task automatic clear_status();
  reg_write(REG_STATUS, STATUS_STICKY);
endtask

task automatic write_ctrl(input logic [15:0] value);
  reg_write(REG_CTRL, value);
endtask

// ============================================================================
// Coefficient words
// ============================================================================

function automatic logic [6:0] coef_target(input bit select, input logic [5:0] word);
  return {select, word};
endfunction

// One frame: COEF_ADDR, then DATA0..DATA3 of each consecutive word
task automatic coef_write_run(input bit select, input logic [5:0] first, input logic [63:0] words [$]);
  logic [15:0] burst [$];
  burst.push_back({9'd0, coef_target(select, first)});
  foreach (words[i]) begin
    burst.push_back(words[i][15:0]);
    burst.push_back(words[i][31:16]);
    burst.push_back(words[i][47:32]);
    burst.push_back(words[i][63:48]);
  end
  reg_write_burst(REG_COEF_ADDR, burst);
endtask

task automatic coef_write(input bit select, input logic [5:0] word, input logic [63:0] data);
  coef_write_run(select, word, '{data});
endtask

task automatic wait_coef_idle(input int limit_us = 100);
  logic [15:0] status;
  realtime started;
  started = $realtime;
  forever begin
    read_status(status);
    if (!status[4])
      break;
    if ($realtime - started > limit_us * 1000.0) begin
      report_error($sformatf("COEF_PENDING still set after %0d us", limit_us));
      break;
    end
  end
endtask
