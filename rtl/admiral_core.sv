// ============================================================================
// admiral_core.sv  --  scaler core without pads
// ============================================================================

module admiral_core
  import admiral_pkg::*;
(
  // Core clock and reset
  input  logic       clk_core,
  input  logic       rst_n,

  // Input pixel bus
  input  logic       clk_vin,
  input  logic [7:0] vin_r,
  input  logic [7:0] vin_g,
  input  logic [7:0] vin_b,
  input  logic       vin_de,
  input  logic       vin_hs,
  input  logic       vin_vs,

  // Output pixel bus
  output logic [7:0] vout_r,
  output logic [7:0] vout_g,
  output logic [7:0] vout_b,
  output logic       vout_de,
  output logic       vout_hs,
  output logic       vout_vs,

  // SPI
  input  logic       clk_spi,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,

  // Test
  input  logic [1:0] test_mode,
  input  logic       scan_en,
  output logic       shift_mode,
  output logic       bist_mode,
  output logic       bist_done,
  output logic       bist_fail
);

  // ==========================================================================
  // Test control, clocks and resets
  // ==========================================================================

  logic func_mode;
  logic bist_autostart;
  logic clk_vin_muxed;
  logic clk_spi_muxed;
  logic rst_core_n;
  logic rst_dp_n;
  logic rst_vin_hard_n;
  logic rst_vin_n;
  logic soft_rst_vin;
  logic soft_rst_dp;

  test_ctrl u_test_ctrl (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .test_mode      (test_mode),
    .func_mode      (func_mode),
    .shift_mode     (shift_mode),
    .bist_mode      (bist_mode),
    .bist_autostart (bist_autostart)
  );

  clk_rst u_clk_rst (
    .clk_core       (clk_core),
    .clk_vin        (clk_vin),
    .clk_spi        (clk_spi),
    .rst_n          (rst_n),
    .shift_mode     (shift_mode),
    .soft_rst_vin   (soft_rst_vin),
    .soft_rst_dp    (soft_rst_dp),
    .clk_vin_muxed  (clk_vin_muxed),
    .clk_spi_muxed  (clk_spi_muxed),
    .rst_core_n     (rst_core_n),
    .rst_dp_n       (rst_dp_n),
    .rst_vin_hard_n (rst_vin_hard_n),
    .rst_vin_n      (rst_vin_n)
  );

  // ==========================================================================
  // SPI and registers
  // ==========================================================================

  logic        req_toggle;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [15:0] req_data;
  logic        rsp_toggle;
  logic [15:0] rsp_data;

  // The SPI domain has no synchronizer: clk_spi is stopped around rst_n edges
  spi_slave u_spi_slave (
    .clk_spi     (clk_spi_muxed),
    .rst_n       (rst_n),
    .cs_clear_en (func_mode | bist_mode),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .req_toggle  (req_toggle),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_data    (req_data),
    .rsp_toggle  (rsp_toggle),
    .rsp_data    (rsp_data)
  );

  logic        in_frame_start;
  logic        wr_frame_start;
  logic        out_frame_start;
  logic        scaler_en;
  logic        stress;
  logic        out_6bit;
  logic        bist_start;
  logic [11:0] in_width;
  logic [11:0] in_height;
  logic [11:0] out_in_width;
  logic [11:0] out_in_height;
  logic [15:0] h_step;
  logic [15:0] h_init;
  logic [15:0] v_step;
  logic [15:0] v_init;
  logic [3:0]  cls_eq;
  logic [3:0]  cls_run;
  logic [7:0]  cls_grad;
  logic [2:0]  cls_sharp;
  logic [4:0]  reg_hi;
  logic [4:0]  reg_lo;
  logic [7:0]  out_hsync;
  logic [9:0]  out_hblank;
  logic [11:0] out_htotal;
  logic [3:0]  out_vsync;
  logic [5:0]  out_vbp;
  logic [5:0]  out_vfp;
  logic [10:0] out_vtotal;
  logic [7:0]  bg_r;
  logic [7:0]  bg_g;
  logic [7:0]  bg_b;
  logic        coef_wr;
  logic        coef_sel;
  logic [5:0]  coef_addr;
  logic [63:0] coef_wdata;
  logic        coef_pending;
  logic        coef_drop_pulse;
  logic        missed_pulse;
  logic        fifo_ovf_pulse;
  logic        frame_abort_pulse;
  logic        locked;
  logic [15:0] meas_active;
  logic [15:0] meas_period;
  logic [11:0] meas_lines;
  logic        bist_running;
  logic [9:0]  bist_fail_map;

  reg_file u_reg_file (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .func_mode         (func_mode),
    .req_toggle        (req_toggle),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_data          (req_data),
    .rsp_toggle        (rsp_toggle),
    .rsp_data          (rsp_data),
    .in_frame_start    (in_frame_start),
    .wr_frame_start    (wr_frame_start),
    .out_frame_start   (out_frame_start),
    .scaler_en         (scaler_en),
    .stress            (stress),
    .out_6bit          (out_6bit),
    .soft_rst_vin      (soft_rst_vin),
    .soft_rst_dp       (soft_rst_dp),
    .bist_start        (bist_start),
    .in_width          (in_width),
    .in_height         (in_height),
    .out_in_width      (out_in_width),
    .out_in_height     (out_in_height),
    .h_step            (h_step),
    .h_init            (h_init),
    .v_step            (v_step),
    .v_init            (v_init),
    .cls_eq            (cls_eq),
    .cls_run           (cls_run),
    .cls_grad          (cls_grad),
    .cls_sharp         (cls_sharp),
    .reg_hi            (reg_hi),
    .reg_lo            (reg_lo),
    .out_hsync         (out_hsync),
    .out_hblank        (out_hblank),
    .out_htotal        (out_htotal),
    .out_vsync         (out_vsync),
    .out_vbp           (out_vbp),
    .out_vfp           (out_vfp),
    .out_vtotal        (out_vtotal),
    .bg_r              (bg_r),
    .bg_g              (bg_g),
    .bg_b              (bg_b),
    .coef_wr           (coef_wr),
    .coef_sel          (coef_sel),
    .coef_addr         (coef_addr),
    .coef_wdata        (coef_wdata),
    .coef_pending      (coef_pending),
    .coef_drop_pulse   (coef_drop_pulse),
    .missed_pulse      (missed_pulse),
    .fifo_ovf_pulse    (fifo_ovf_pulse),
    .frame_abort_pulse (frame_abort_pulse),
    .locked            (locked),
    .meas_active       (meas_active),
    .meas_period       (meas_period),
    .meas_lines        (meas_lines),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_map     (bist_fail_map),
    .bist_running      (bist_running)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic             bist_en;
  logic             mem_hold;
  logic [7:0]       ba_men;
  logic [7:0]       ba_wen;
  logic [7:0][9:0]  ba_addr;
  logic [7:0]       bb_men;
  logic [7:0][9:0]  bb_addr;
  logic [31:0]      bist_line_wdata;
  logic             bv_men;
  logic             bv_wen;
  logic [5:0]       bv_addr;
  logic             bh_men;
  logic             bh_wen;
  logic [5:0]       bh_addr;
  logic [63:0]      bist_coef_wdata;
  logic [7:0][31:0] pa_rdata;
  logic [7:0][31:0] pb_rdata;
  logic [63:0]      rdata_v;
  logic [63:0]      rdata_h;

  mbist u_mbist (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .start      (bist_autostart | bist_start),
    .bist_en    (bist_en),
    .mem_hold   (mem_hold),
    .running    (bist_running),
    .done       (bist_done),
    .fail       (bist_fail),
    .fail_map   (bist_fail_map),
    .ba_men     (ba_men),
    .ba_wen     (ba_wen),
    .ba_addr    (ba_addr),
    .bb_men     (bb_men),
    .bb_addr    (bb_addr),
    .line_wdata (bist_line_wdata),
    .bv_men     (bv_men),
    .bv_wen     (bv_wen),
    .bv_addr    (bv_addr),
    .bh_men     (bh_men),
    .bh_wen     (bh_wen),
    .bh_addr    (bh_addr),
    .coef_wdata (bist_coef_wdata),
    .pa_rdata   (pa_rdata),
    .pb_rdata   (pb_rdata),
    .rdata_v    (rdata_v),
    .rdata_h    (rdata_h)
  );

  // ==========================================================================
  // Input path
  // ==========================================================================

  logic        cap_valid;
  logic [25:0] cap_data;
  logic        fifo_valid;
  logic [25:0] fifo_data;

  vin_capture u_vin_capture (
    .clk_vin   (clk_vin_muxed),
    .rst_n     (rst_vin_n),
    .scan_en   (scan_en),
    .vin_r     (vin_r),
    .vin_g     (vin_g),
    .vin_b     (vin_b),
    .vin_de    (vin_de),
    .vin_hs    (vin_hs),
    .vin_vs    (vin_vs),
    .cap_valid (cap_valid),
    .cap_data  (cap_data)
  );

  vin_fifo u_vin_fifo (
    .clk_vin        (clk_vin_muxed),
    .rst_vin_n      (rst_vin_n),
    .scan_en        (scan_en),
    .rst_vin_hard_n (rst_vin_hard_n),
    .wr_valid       (cap_valid),
    .wr_data        (cap_data),
    .clk            (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_dp_n       (rst_dp_n),
    .rd_valid       (fifo_valid),
    .rd_data        (fifo_data),
    .ovf_pulse      (fifo_ovf_pulse)
  );

  // Scale and classifier registers load on the edge that takes a frame's first pixel
  assign in_frame_start = fifo_valid & fifo_data[25];

  logic [7:0]       pa_men;
  logic [7:0]       pa_wen;
  logic [7:0][9:0]  pa_addr;
  logic [7:0][31:0] pa_wdata;
  logic             wr_line_start;
  logic [10:0]      wr_line;
  logic [11:0]      wr_col;
  logic             wr_line_done;

  line_writer u_line_writer (
    .clk            (clk_core),
    .rst_n          (rst_dp_n),
    .scan_en        (scan_en),
    .in_valid       (fifo_valid),
    .in_data        (fifo_data),
    .in_width       (in_width),
    .in_height      (in_height),
    .cls_eq         (cls_eq),
    .cls_run        (cls_run),
    .cls_grad       (cls_grad),
    .pa_men         (pa_men),
    .pa_wen         (pa_wen),
    .pa_addr        (pa_addr),
    .pa_wdata       (pa_wdata),
    .pa_rdata       (pa_rdata),
    .wr_frame_start (wr_frame_start),
    .wr_line_start  (wr_line_start),
    .wr_line        (wr_line),
    .wr_col         (wr_col),
    .wr_line_done   (wr_line_done)
  );

  // ==========================================================================
  // Line memory
  // ==========================================================================

  logic [7:0]      pb_men;
  logic [7:0][9:0] pb_addr;

  line_memory u_line_memory (
    .clk        (clk_core),
    .rst_n      (rst_dp_n),
    .stress     (stress),
    .mem_hold   (mem_hold),
    .bist_en    (bist_en),
    .pa_men     (pa_men),
    .pa_wen     (pa_wen),
    .pa_addr    (pa_addr),
    .pa_wdata   (pa_wdata),
    .pa_rdata   (pa_rdata),
    .pb_men     (pb_men),
    .pb_addr    (pb_addr),
    .pb_rdata   (pb_rdata),
    .ba_men     (ba_men),
    .ba_wen     (ba_wen),
    .ba_addr    (ba_addr),
    .bb_men     (bb_men),
    .bb_addr    (bb_addr),
    .bist_wdata (bist_line_wdata)
  );

  // ==========================================================================
  // Output line control
  // ==========================================================================

  logic                  sched_go;
  logic                  sched_miss;
  logic                  input_timeout;
  logic [SB_W-1:0]       gen_side;
  logic                  step_pre;
  logic                  step_pixel;
  logic                  step_first;
  logic                  line_begin;
  logic                  line_go;
  logic                  v_restart;
  logic signed [12:0]    col;
  logic [2:0]            col_step;
  logic [4:0]            col_ph;
  logic signed [1:0]     first_col;
  logic [4:0]            next_pv;
  logic [3:0][10:0]      next_lines;
  logic [23:0]           flt_rgb;
  logic [SB_W-1:0]       flt_side;

  line_scheduler u_line_scheduler (
    .clk            (clk_core),
    .rst_n          (rst_dp_n),
    .in_width       (out_in_width),
    .wr_frame_start (wr_frame_start),
    .wr_line_start  (wr_line_start),
    .wr_line        (wr_line),
    .wr_line_done   (wr_line_done),
    .next_top       (next_lines[0]),
    .next_bottom    (next_lines[3]),
    .sched_go       (sched_go),
    .sched_miss     (sched_miss),
    .input_timeout  (input_timeout),
    .meas_active    (meas_active),
    .meas_period    (meas_period),
    .meas_lines     (meas_lines)
  );

  scale_dda u_scale_dda (
    .clk        (clk_core),
    .rst_n      (rst_dp_n),
    .h_step     (h_step),
    .h_init     (h_init),
    .v_step     (v_step),
    .v_init     (v_init),
    .in_height  (out_in_height),
    .v_restart  (v_restart),
    .line_begin (line_begin),
    .step_pixel (step_pixel),
    .step_first (step_first),
    .col        (col),
    .col_step   (col_step),
    .col_ph     (col_ph),
    .first_col  (first_col),
    .next_pv    (next_pv),
    .next_lines (next_lines)
  );

  timing_gen u_timing_gen (
    .clk               (clk_core),
    .rst_n             (rst_dp_n),
    .scaler_en         (scaler_en),
    .input_timeout     (input_timeout),
    .wr_frame_start    (wr_frame_start),
    .sched_go          (sched_go),
    .sched_miss        (sched_miss),
    .out_hsync         (out_hsync),
    .out_hblank        (out_hblank),
    .out_htotal        (out_htotal),
    .out_vsync         (out_vsync),
    .out_vbp           (out_vbp),
    .out_vfp           (out_vfp),
    .out_vtotal        (out_vtotal),
    .bg_r              (bg_r),
    .bg_g              (bg_g),
    .bg_b              (bg_b),
    .out_6bit          (out_6bit),
    .gen_side          (gen_side),
    .step_pre          (step_pre),
    .step_pixel        (step_pixel),
    .step_first        (step_first),
    .line_begin        (line_begin),
    .line_go           (line_go),
    .v_restart         (v_restart),
    .out_frame_start   (out_frame_start),
    .frame_abort_pulse (frame_abort_pulse),
    .locked            (locked),
    .flt_rgb           (flt_rgb),
    .flt_side          (flt_side),
    .vout_r            (vout_r),
    .vout_g            (vout_g),
    .vout_b            (vout_b),
    .vout_de           (vout_de),
    .vout_hs           (vout_hs),
    .vout_vs           (vout_vs)
  );

  // ==========================================================================
  // Window read
  // ==========================================================================

  logic                         win_valid;
  logic                         win_first;
  logic [4:0]                   win_ph;
  logic [4:0]                   win_pv;
  logic [3:0][7:0]              win_tag;
  logic [3:0][H_TAPS-1:0][23:0] win_pix;
  logic [SB_W-1:0]              win_side;

  line_reader u_line_reader (
    .clk            (clk_core),
    .rst_n          (rst_dp_n),
    .scan_en        (scan_en),
    .in_width       (out_in_width),
    .wr_frame_start (wr_frame_start),
    .wr_line        (wr_line),
    .wr_col         (wr_col),
    .wr_line_done   (wr_line_done),
    .gen_side       (gen_side),
    .step_pre       (step_pre),
    .step_pixel     (step_pixel),
    .step_first     (step_first),
    .line_begin     (line_begin),
    .line_go        (line_go),
    .next_lines     (next_lines),
    .next_pv        (next_pv),
    .first_col      (first_col),
    .col            (col),
    .col_step       (col_step),
    .col_ph         (col_ph),
    .pb_men         (pb_men),
    .pb_addr        (pb_addr),
    .pb_rdata       (pb_rdata),
    .win_valid      (win_valid),
    .win_first      (win_first),
    .win_ph         (win_ph),
    .win_pv         (win_pv),
    .win_tag        (win_tag),
    .win_pix        (win_pix),
    .win_side       (win_side),
    .missed_pulse   (missed_pulse)
  );

  // ==========================================================================
  // Class decision and coefficients
  // ==========================================================================

  logic                   coef_ren;
  logic [5:0]             coef_vaddr;
  logic [5:0]             coef_haddr;
  logic [3:0][9:0]        cv;
  logic [H_TAPS-1:0][9:0] ch;

  class_decision u_class_decision (
    .clk        (clk_core),
    .rst_n      (rst_dp_n),
    .win_valid  (win_valid),
    .win_first  (win_first),
    .win_tag    (win_tag),
    .win_ph     (win_ph),
    .win_pv     (win_pv),
    .cls_sharp  (cls_sharp),
    .reg_hi     (reg_hi),
    .reg_lo     (reg_lo),
    .coef_ren   (coef_ren),
    .coef_vaddr (coef_vaddr),
    .coef_haddr (coef_haddr)
  );

  // The write queue survives the data path soft reset
  coef_memory u_coef_memory (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .stress          (stress),
    .mem_hold        (mem_hold),
    .bist_en         (bist_en),
    .coef_ren        (coef_ren),
    .coef_vaddr      (coef_vaddr),
    .coef_haddr      (coef_haddr),
    .coef_wr         (coef_wr),
    .coef_sel        (coef_sel),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_pending    (coef_pending),
    .coef_drop_pulse (coef_drop_pulse),
    .cv              (cv),
    .ch              (ch),
    .rdata_v         (rdata_v),
    .rdata_h         (rdata_h),
    .bv_men          (bv_men),
    .bv_wen          (bv_wen),
    .bv_addr         (bv_addr),
    .bh_men          (bh_men),
    .bh_wen          (bh_wen),
    .bh_addr         (bh_addr),
    .bist_wdata      (bist_coef_wdata)
  );

  // ==========================================================================
  // Filters
  // ==========================================================================

  logic [H_TAPS-1:0][23:0] vcol;
  logic [SB_W-1:0]         vside;

  vertical_filter u_vertical_filter (
    .clk      (clk_core),
    .rst_n    (rst_dp_n),
    .scan_en  (scan_en),
    .win_pix  (win_pix),
    .win_side (win_side),
    .cv       (cv),
    .vcol     (vcol),
    .vside    (vside)
  );

  horizontal_filter u_horizontal_filter (
    .clk      (clk_core),
    .rst_n    (rst_dp_n),
    .scan_en  (scan_en),
    .vcol     (vcol),
    .vside    (vside),
    .ch       (ch),
    .flt_rgb  (flt_rgb),
    .flt_side (flt_side)
  );

endmodule
