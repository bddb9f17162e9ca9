// ============================================================================
// timeout_tb.sv  --  line scheduler input time-out over a long frame
// ============================================================================

`timescale 1ns/1ps

module timeout_tb;

  import admiral_pkg::*;

  localparam int PERIOD_NS     = 10;
  localparam int LINES         = 4;
  localparam int RESET_CYCLES  = 4;
  localparam int IDLE_CYCLES   = 1000;
  localparam int ACTIVE_CYCLES = 10240;
  localparam int HOLD_CYCLES   = 1000;

  // ==========================================================================
  // Line scheduler with a 2048-pixel input
  // ==========================================================================

  logic        clk            = 1'b0;
  logic        rst_n          = 1'b0;
  logic        wr_frame_start = 1'b0;
  logic        wr_line_start  = 1'b0;
  logic [10:0] wr_line        = '0;
  logic        wr_line_done   = 1'b0;

  logic        sched_go;
  logic        sched_miss;
  logic        input_timeout;
  logic [15:0] meas_active;
  logic [15:0] meas_period;
  logic [11:0] meas_lines;

  always #(PERIOD_NS / 2) clk = ~clk;

  line_scheduler dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_width       (12'd2048),
    .wr_frame_start (wr_frame_start),
    .wr_line_start  (wr_line_start),
    .wr_line        (wr_line),
    .wr_line_done   (wr_line_done),
    .next_top       (11'd0),
    .next_bottom    (11'd2),
    .sched_go       (sched_go),
    .sched_miss     (sched_miss),
    .input_timeout  (input_timeout),
    .meas_active    (meas_active),
    .meas_period    (meas_period),
    .meas_lines     (meas_lines)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  gap_cycles;
  bit  in_frame = 1'b0;
  time line_start_ns;
  time rise_ns;
  time fall_ns;

  task automatic fail(input string reason);
    $error("TIMEOUT FAIL %s", reason);
    $finish;
  endtask

  task automatic expect_timeout(input logic value, input string when);
    if (input_timeout !== value)
      fail($sformatf("input_timeout is %b %s, expected %b", input_timeout, when, value));
  endtask

  always @(posedge input_timeout) begin
    rise_ns = $time;
    if (in_frame)
      fail($sformatf("input_timeout rose inside the frame at %0.3f ms, line %0d started at %0.3f ms",
                     rise_ns / 1.0e6, wr_line, line_start_ns / 1.0e6));
  end

  always @(negedge input_timeout)
    fall_ns = $time;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs change on the falling edge, away from the edge that samples them
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic start_line(input bit frame_start);
    wr_frame_start = frame_start;
    wr_line_start  = 1'b1;
    wr_line        = frame_start ? 11'd0 : wr_line + 11'd1;
    wr_line_done   = 1'b0;
    @(posedge clk);
    line_start_ns = $time;
    @(negedge clk);
    wr_frame_start = 1'b0;
    wr_line_start  = 1'b0;
  endtask

  // 2048 pixels at 20 MHz, then the rest of the line period
  task automatic write_line(input int period_cycles);
    wait_cycles(ACTIVE_CYCLES - 1);
    wr_line_done = 1'b1;
    wait_cycles(period_cycles - ACTIVE_CYCLES);
  endtask

  // ==========================================================================
  // Sequence, counted in clock edges from the one that takes a line start
  // ==========================================================================

  initial begin
    longint watchdog_cycles;
    time    frame_ns;
    time    last_line_ns;
    time    final_line_ns;
    longint seen_high;

    if (!$value$plusargs("gap_cycles=%d", gap_cycles))
      gap_cycles = 4_000_000;
    if (gap_cycles <= ACTIVE_CYCLES)
      fail($sformatf("gap_cycles %0d is not above the active time of %0d cycles", gap_cycles, ACTIVE_CYCLES));

    watchdog_cycles = longint'(RESET_CYCLES + IDLE_CYCLES + HOLD_CYCLES + 100_000)
                    + longint'(LINES - 1) * gap_cycles + longint'(TIMEOUT_CYCLES);
    fork
      begin
        #(watchdog_cycles * PERIOD_NS);
        fail($sformatf("watchdog, no verdict after %0d cycles", watchdog_cycles));
      end
    join_none

    // Expired from reset until the first line start
    wait_cycles(RESET_CYCLES);
    expect_timeout(1'b1, "in reset");
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      expect_timeout(1'b1, "after reset with no line start");
    end

    // One frame, its line starts too far apart for a count from the frame start
    for (int line = 0; line < LINES; line++) begin
      last_line_ns = line_start_ns;
      start_line(line == 0);
      in_frame = 1'b1;
      expect_timeout(1'b0, $sformatf("before edge 1 of line %0d", line));
      if (line == 0) begin
        frame_ns = line_start_ns;
        if (fall_ns != line_start_ns)
          fail($sformatf("input_timeout fell at %0d ns, not on the edge that took the first line start at %0d ns",
                         fall_ns, line_start_ns));
      end else if (line_start_ns - last_line_ns != time'(gap_cycles) * PERIOD_NS) begin
        fail($sformatf("line %0d started %0d cycles after line %0d", line,
                       (line_start_ns - last_line_ns) / PERIOD_NS, line - 1));
      end
      $display("line %0d starts at %0.3f ms", line, line_start_ns / 1.0e6);
      if (line < LINES - 1)
        write_line(gap_cycles);
    end
    in_frame      = 1'b0;
    final_line_ns = line_start_ns;

    // Set by edge TIMEOUT_CYCLES - 1, so first sampled high by edge TIMEOUT_CYCLES
    write_line(TIMEOUT_CYCLES - 1);
    expect_timeout(1'b0, $sformatf("before edge %0d after the last line start", TIMEOUT_CYCLES - 1));
    @(negedge clk);
    expect_timeout(1'b1, $sformatf("before edge %0d after the last line start", TIMEOUT_CYCLES));
    seen_high = (rise_ns - line_start_ns) / PERIOD_NS + 1;
    if (seen_high != TIMEOUT_CYCLES)
      fail($sformatf("input_timeout first sampled high by edge %0d after the last line start, expected %0d",
                     seen_high, TIMEOUT_CYCLES));
    $display("input_timeout rises at %0.3f ms and is first sampled high by edge %0d after the last line start",
             rise_ns / 1.0e6, seen_high);

    // Stays expired until the next frame starts
    repeat (HOLD_CYCLES) begin
      @(negedge clk);
      expect_timeout(1'b1, "after the time-out with no line start");
    end
    start_line(1'b1);
    expect_timeout(1'b0, "before edge 1 of the next frame");
    if (fall_ns != line_start_ns)
      fail($sformatf("input_timeout fell at %0d ns, not on the edge that took the next frame start at %0d ns",
                     fall_ns, line_start_ns));
    $display("next frame starts at %0.3f ms, input_timeout falls on the edge that takes it", line_start_ns / 1.0e6);

    $display("TIMEOUT PASS: %0d line starts %0d cycles apart over %0.3f ms, time-out sampled by edge %0d after the last",
             LINES, gap_cycles, (final_line_ns - frame_ns) / 1.0e6, seen_high);
    $finish;
  end

endmodule
