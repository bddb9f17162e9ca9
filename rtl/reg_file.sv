// ============================================================================
// reg_file.sv  --  control and status registers behind the SPI slave
// ============================================================================

module reg_file
  import admiral_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        func_mode,

  // SPI holding register and read response
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [6:0]  req_addr,
  input  logic [15:0] req_data,
  output logic        rsp_toggle,
  output logic [15:0] rsp_data,

  // Shadow load events
  input  logic        in_frame_start,
  input  logic        wr_frame_start,
  input  logic        out_frame_start,

  // Control
  output logic        scaler_en,
  output logic        stress,
  output logic        soft_rst_vin,
  output logic        soft_rst_dp,
  output logic        bist_start,
  output logic        out_6bit,

  // Scale and classifier, loaded at the input frame start; the output side
  // takes its copies when the writer ends the old output frame
  output logic [11:0] in_width,
  output logic [11:0] in_height,
  output logic [11:0] out_in_width,
  output logic [11:0] out_in_height,
  output logic [15:0] h_step,
  output logic [15:0] h_init,
  output logic [15:0] v_step,
  output logic [15:0] v_init,
  output logic [3:0]  cls_eq,
  output logic [3:0]  cls_run,
  output logic [7:0]  cls_grad,
  output logic [2:0]  cls_sharp,
  output logic [4:0]  reg_hi,
  output logic [4:0]  reg_lo,

  // Panel timing, loaded at the output frame start
  output logic [7:0]  out_hsync,
  output logic [9:0]  out_hblank,
  output logic [11:0] out_htotal,
  output logic [3:0]  out_vsync,
  output logic [5:0]  out_vbp,
  output logic [5:0]  out_vfp,
  output logic [10:0] out_vtotal,

  // Background colour
  output logic [7:0]  bg_r,
  output logic [7:0]  bg_g,
  output logic [7:0]  bg_b,

  // Coefficient write request
  output logic        coef_wr,
  output logic        coef_sel,
  output logic [5:0]  coef_addr,
  output logic [63:0] coef_wdata,
  input  logic        coef_pending,
  input  logic        coef_drop_pulse,

  // Status
  input  logic        missed_pulse,
  input  logic        fifo_ovf_pulse,
  input  logic        frame_abort_pulse,
  input  logic        locked,
  input  logic [15:0] meas_active,
  input  logic [15:0] meas_period,
  input  logic [11:0] meas_lines,

  // Memory BIST
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [9:0]  bist_fail_map,
  input  logic        bist_running
);

  // ==========================================================================
  // Reset values
  // ==========================================================================

  localparam logic [11:0] IN_WIDTH_RESET   = 12'd1024;
  localparam logic [11:0] IN_HEIGHT_RESET  = 12'd768;
  localparam logic [15:0] STEP_RESET       = 16'h2000;
  localparam logic [15:0] CLS_THRESH_RESET = 16'h3044;
  localparam logic [12:0] CLS_REGION_RESET = {5'd8, 5'd20, 3'd3};
  localparam logic [7:0]  HSYNC_RESET      = 8'd32;
  localparam logic [9:0]  HBLANK_RESET     = 10'd64;
  localparam logic [11:0] HTOTAL_RESET     = 12'd1760;
  localparam logic [3:0]  VSYNC_RESET      = 4'd3;
  localparam logic [5:0]  VBP_RESET        = 6'd20;
  localparam logic [5:0]  VFP_RESET        = 6'd3;
  localparam logic [10:0] VTOTAL_RESET     = 11'd926;

  // ==========================================================================
  // Request detection
  // ==========================================================================

  logic req_toggle_sync;
  logic req_seen;
  logic request;
  logic write_strobe;
  logic read_strobe;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_toggle_sync;
    end
  end

  // The holding register is stable for a whole SPI word after its toggle
  assign request      = req_toggle_sync ^ req_seen;
  assign write_strobe = request & req_write;
  assign read_strobe  = request & ~req_write;

  logic write_ctrl;
  logic write_status;
  logic write_coef_data3;

  assign write_ctrl       = write_strobe & (req_addr == REG_CTRL);
  assign write_status     = write_strobe & (req_addr == REG_STATUS);
  assign write_coef_data3 = write_strobe & (req_addr == REG_COEF_DATA3);

  // ==========================================================================
  // Programmed registers
  // ==========================================================================

  logic config_clk;

  clock_gate u_config_gate (
    .clk     (clk),
    .enable  (write_strobe),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  logic [3:0]  ctrl_reg;
  logic        out_6bit_reg;
  logic [11:0] in_width_reg;
  logic [11:0] in_height_reg;
  logic [15:0] h_step_reg;
  logic [15:0] h_init_reg;
  logic [15:0] v_step_reg;
  logic [15:0] v_init_reg;
  logic [15:0] cls_thresh_reg;
  logic [12:0] cls_region_reg;
  logic [7:0]  out_hsync_reg;
  logic [9:0]  out_hblank_reg;
  logic [11:0] out_htotal_reg;
  logic [3:0]  out_vsync_reg;
  logic [5:0]  out_vbp_reg;
  logic [5:0]  out_vfp_reg;
  logic [10:0] out_vtotal_reg;
  logic [15:0] bg_rg_reg;
  logic [7:0]  bg_b_reg;
  logic [6:0]  coef_addr_reg;
  logic [6:0]  coef_target;
  logic [15:0] coef_data_reg [4];

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_reg       <= '0;
      out_6bit_reg   <= 1'b0;
      in_width_reg   <= IN_WIDTH_RESET;
      in_height_reg  <= IN_HEIGHT_RESET;
      h_step_reg     <= STEP_RESET;
      h_init_reg     <= '0;
      v_step_reg     <= STEP_RESET;
      v_init_reg     <= '0;
      cls_thresh_reg <= CLS_THRESH_RESET;
      cls_region_reg <= CLS_REGION_RESET;
      out_hsync_reg  <= HSYNC_RESET;
      out_hblank_reg <= HBLANK_RESET;
      out_htotal_reg <= HTOTAL_RESET;
      out_vsync_reg  <= VSYNC_RESET;
      out_vbp_reg    <= VBP_RESET;
      out_vfp_reg    <= VFP_RESET;
      out_vtotal_reg <= VTOTAL_RESET;
      bg_rg_reg      <= '0;
      bg_b_reg       <= '0;
      coef_addr_reg  <= '0;
      coef_target    <= '0;
      coef_data_reg  <= '{default: '0};
    end else if (write_strobe) begin
      case (req_addr)
        REG_CTRL: begin
          ctrl_reg     <= req_data[3:0];
          out_6bit_reg <= req_data[5];
        end
        REG_IN_WIDTH:   in_width_reg   <= req_data[11:0];
        REG_IN_HEIGHT:  in_height_reg  <= req_data[11:0];
        REG_H_STEP:     h_step_reg     <= req_data;
        REG_H_INIT:     h_init_reg     <= req_data;
        REG_V_STEP:     v_step_reg     <= req_data;
        REG_V_INIT:     v_init_reg     <= req_data;
        REG_CLS_THRESH: cls_thresh_reg <= req_data;
        REG_CLS_REGION: cls_region_reg <= req_data[12:0];
        REG_OUT_HSYNC:  out_hsync_reg  <= req_data[7:0];
        REG_OUT_HBLANK: out_hblank_reg <= req_data[9:0];
        REG_OUT_HTOTAL: out_htotal_reg <= req_data[11:0];
        REG_OUT_VSYNC:  out_vsync_reg  <= req_data[3:0];
        REG_OUT_VBP:    out_vbp_reg    <= req_data[5:0];
        REG_OUT_VFP:    out_vfp_reg    <= req_data[5:0];
        REG_OUT_VTOTAL: out_vtotal_reg <= req_data[10:0];
        REG_BG_RG:      bg_rg_reg      <= req_data;
        REG_BG_B:       bg_b_reg       <= req_data[7:0];
        REG_COEF_ADDR:  coef_addr_reg  <= req_data[6:0];
        REG_COEF_DATA0: coef_data_reg[0] <= req_data;
        REG_COEF_DATA1: coef_data_reg[1] <= req_data;
        REG_COEF_DATA2: coef_data_reg[2] <= req_data;
        REG_COEF_DATA3: begin
          coef_data_reg[3] <= req_data;
          coef_target      <= coef_addr_reg;
          coef_addr_reg    <= coef_addr_reg + 7'd1;
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Live control outputs
  // ==========================================================================

  // Soft resets act only in func mode so that scan shift never resets a domain
  assign scaler_en    = ctrl_reg[0];
  assign stress       = ctrl_reg[1];
  assign soft_rst_vin = ctrl_reg[2] & func_mode;
  assign soft_rst_dp  = ctrl_reg[3] & func_mode;

  // Release 1.3: 6-bit panel output; the output stage copies it at the output
  // frame start (timing_gen)
  assign out_6bit     = out_6bit_reg;

  assign bg_r = bg_rg_reg[15:8];
  assign bg_g = bg_rg_reg[7:0];
  assign bg_b = bg_b_reg;

  // ==========================================================================
  // Pulses: BIST start and coefficient write
  // ==========================================================================

  logic coef_reject;

  // A coefficient write while the data path is held in reset is dropped
  assign coef_reject = write_coef_data3 & soft_rst_dp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      coef_wr    <= 1'b0;
    end else begin
      bist_start <= write_ctrl & req_data[4] & func_mode;
      coef_wr    <= write_coef_data3 & ~soft_rst_dp;
    end
  end

  assign coef_sel   = coef_target[6];
  assign coef_addr  = coef_target[5:0];
  assign coef_wdata = {coef_data_reg[3], coef_data_reg[2], coef_data_reg[1], coef_data_reg[0]};

  // ==========================================================================
  // Sticky status, write 1 to clear
  // ==========================================================================

  logic [3:0] status_sticky;
  logic [3:0] status_set;
  logic [3:0] status_clear;

  assign status_set   = {frame_abort_pulse, fifo_ovf_pulse, coef_drop_pulse | coef_reject, missed_pulse};
  assign status_clear = write_status ? req_data[3:0] : 4'b0000;

  // An event in the clearing cycle stays recorded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_set;
    end
  end

  // ==========================================================================
  // Input frame shadow
  // ==========================================================================

  logic [15:0] h_step_copy;
  logic [15:0] h_init_copy;
  logic [15:0] v_step_copy;
  logic [15:0] v_init_copy;
  logic [2:0]  cls_sharp_copy;
  logic [4:0]  reg_hi_copy;
  logic [4:0]  reg_lo_copy;

  logic input_shadow_clk;

  clock_gate u_input_shadow_gate (
    .clk     (clk),
    .enable  (in_frame_start),
    .test_en (scan_en),
    .gclk    (input_shadow_clk)
  );

  always_ff @(posedge input_shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_width       <= IN_WIDTH_RESET;
      in_height      <= IN_HEIGHT_RESET;
      h_step_copy    <= STEP_RESET;
      h_init_copy    <= '0;
      v_step_copy    <= STEP_RESET;
      v_init_copy    <= '0;
      cls_eq         <= CLS_THRESH_RESET[3:0];
      cls_run        <= CLS_THRESH_RESET[7:4];
      cls_grad       <= CLS_THRESH_RESET[15:8];
      cls_sharp_copy <= CLS_REGION_RESET[2:0];
      reg_hi_copy    <= CLS_REGION_RESET[7:3];
      reg_lo_copy    <= CLS_REGION_RESET[12:8];
    end else if (in_frame_start) begin
      in_width       <= in_width_reg;
      in_height      <= in_height_reg;
      h_step_copy    <= h_step_reg;
      h_init_copy    <= h_init_reg;
      v_step_copy    <= v_step_reg;
      v_init_copy    <= v_init_reg;
      cls_eq         <= cls_thresh_reg[3:0];
      cls_run        <= cls_thresh_reg[7:4];
      cls_grad       <= cls_thresh_reg[15:8];
      cls_sharp_copy <= cls_region_reg[2:0];
      reg_hi_copy    <= cls_region_reg[7:3];
      reg_lo_copy    <= cls_region_reg[12:8];
    end
  end

  // ==========================================================================
  // Input frame shadow of the output side
  // ==========================================================================

  // The writer's frame start comes about ten cycles after the input frame
  // start and ends the old output frame. The scheduler, reader, scale_dda
  // and class_decision take the copies only then, so that a line of the old
  // frame still waiting in its blanking is judged with the old frame's values.
  logic output_side_clk;

  clock_gate u_output_side_gate (
    .clk     (clk),
    .enable  (wr_frame_start),
    .test_en (scan_en),
    .gclk    (output_side_clk)
  );

  always_ff @(posedge output_side_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_in_width  <= IN_WIDTH_RESET;
      out_in_height <= IN_HEIGHT_RESET;
      h_step        <= STEP_RESET;
      h_init        <= '0;
      v_step        <= STEP_RESET;
      v_init        <= '0;
      cls_sharp     <= CLS_REGION_RESET[2:0];
      reg_hi        <= CLS_REGION_RESET[7:3];
      reg_lo        <= CLS_REGION_RESET[12:8];
    end else if (wr_frame_start) begin
      out_in_width  <= in_width;
      out_in_height <= in_height;
      h_step        <= h_step_copy;
      h_init        <= h_init_copy;
      v_step        <= v_step_copy;
      v_init        <= v_init_copy;
      cls_sharp     <= cls_sharp_copy;
      reg_hi        <= reg_hi_copy;
      reg_lo        <= reg_lo_copy;
    end
  end

  // ==========================================================================
  // Output frame shadow
  // ==========================================================================

  logic [7:0]  out_hsync_copy;
  logic [9:0]  out_hblank_copy;
  logic [11:0] out_htotal_copy;
  logic [3:0]  out_vsync_copy;
  logic [5:0]  out_vbp_copy;
  logic [5:0]  out_vfp_copy;
  logic [10:0] out_vtotal_copy;

  logic output_shadow_clk;

  clock_gate u_output_shadow_gate (
    .clk     (clk),
    .enable  (out_frame_start),
    .test_en (scan_en),
    .gclk    (output_shadow_clk)
  );

  always_ff @(posedge output_shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_hsync_copy  <= HSYNC_RESET;
      out_hblank_copy <= HBLANK_RESET;
      out_htotal_copy <= HTOTAL_RESET;
      out_vsync_copy  <= VSYNC_RESET;
      out_vbp_copy    <= VBP_RESET;
      out_vfp_copy    <= VFP_RESET;
      out_vtotal_copy <= VTOTAL_RESET;
    end else if (out_frame_start) begin
      out_hsync_copy  <= out_hsync_reg;
      out_hblank_copy <= out_hblank_reg;
      out_htotal_copy <= out_htotal_reg;
      out_vsync_copy  <= out_vsync_reg;
      out_vbp_copy    <= out_vbp_reg;
      out_vfp_copy    <= out_vfp_reg;
      out_vtotal_copy <= out_vtotal_reg;
    end
  end

  // out_frame_start is high in the first cycle of the frame, whose end loads
  // the copy, so that cycle takes the registers themselves
  assign out_hsync  = out_frame_start ? out_hsync_reg  : out_hsync_copy;
  assign out_hblank = out_frame_start ? out_hblank_reg : out_hblank_copy;
  assign out_htotal = out_frame_start ? out_htotal_reg : out_htotal_copy;
  assign out_vsync  = out_frame_start ? out_vsync_reg  : out_vsync_copy;
  assign out_vbp    = out_frame_start ? out_vbp_reg    : out_vbp_copy;
  assign out_vfp    = out_frame_start ? out_vfp_reg    : out_vfp_copy;
  assign out_vtotal = out_frame_start ? out_vtotal_reg : out_vtotal_copy;

  // ==========================================================================
  // Read response
  // ==========================================================================

  logic [15:0] read_value;

  always_comb begin
    case (req_addr)
      REG_ID:          read_value = CHIP_ID;
      REG_CTRL:        read_value = {10'd0, out_6bit_reg, 1'b0, ctrl_reg};
      REG_STATUS:      read_value = {10'd0, locked, coef_pending, status_sticky};
      REG_BIST_STATUS: read_value = {3'd0, bist_running, bist_fail_map, bist_fail, bist_done};
      REG_IN_WIDTH:    read_value = {4'd0, in_width_reg};
      REG_IN_HEIGHT:   read_value = {4'd0, in_height_reg};
      REG_H_STEP:      read_value = h_step_reg;
      REG_H_INIT:      read_value = h_init_reg;
      REG_V_STEP:      read_value = v_step_reg;
      REG_V_INIT:      read_value = v_init_reg;
      REG_CLS_THRESH:  read_value = cls_thresh_reg;
      REG_CLS_REGION:  read_value = {3'd0, cls_region_reg};
      REG_OUT_HSYNC:   read_value = {8'd0, out_hsync_reg};
      REG_OUT_HBLANK:  read_value = {6'd0, out_hblank_reg};
      REG_OUT_HTOTAL:  read_value = {4'd0, out_htotal_reg};
      REG_OUT_VSYNC:   read_value = {12'd0, out_vsync_reg};
      REG_OUT_VBP:     read_value = {10'd0, out_vbp_reg};
      REG_OUT_VFP:     read_value = {10'd0, out_vfp_reg};
      REG_OUT_VTOTAL:  read_value = {5'd0, out_vtotal_reg};
      REG_BG_RG:       read_value = bg_rg_reg;
      REG_BG_B:        read_value = {8'd0, bg_b_reg};
      REG_COEF_ADDR:   read_value = {9'd0, coef_addr_reg};
      REG_COEF_DATA0:  read_value = coef_data_reg[0];
      REG_COEF_DATA1:  read_value = coef_data_reg[1];
      REG_COEF_DATA2:  read_value = coef_data_reg[2];
      REG_COEF_DATA3:  read_value = coef_data_reg[3];
      REG_IN_ACTIVE:   read_value = meas_active;
      REG_IN_PERIOD:   read_value = meas_period;
      REG_IN_LINES:    read_value = {4'd0, meas_lines};
      default:         read_value = 16'h0000;
    endcase
  end

  logic response_clk;

  clock_gate u_response_gate (
    .clk     (clk),
    .enable  (read_strobe),
    .test_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_data <= '0;
    end else if (read_strobe) begin
      rsp_data <= read_value;
    end
  end

  // The response toggle follows every request, so it matches the SPI toggle once served
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_toggle <= 1'b0;
    end else if (request) begin
      rsp_toggle <= req_toggle_sync;
    end
  end

endmodule
