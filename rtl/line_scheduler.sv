// ============================================================================
// line_scheduler.sv  --  input line measurement and output line start rule
// ============================================================================

module line_scheduler
  import admiral_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] in_width,

  // writer status
  input  logic        wr_frame_start,
  input  logic        wr_line_start,
  input  logic [10:0] wr_line,
  input  logic        wr_line_done,

  // lines clampl(m-1) and clampl(m+2) of the next output line
  input  logic [10:0] next_top,
  input  logic [10:0] next_bottom,

  // decision, six cycles after the state it was taken on
  output logic        sched_go,
  output logic        sched_miss,

  // measurements
  output logic        input_timeout,
  output logic [15:0] meas_active,
  output logic [15:0] meas_period,
  output logic [11:0] meas_lines
);

  localparam int MARGIN = 48;

  logic [22:0] elapsed;
  logic        done_seen;
  logic [11:0] line_count;
  logic [15:0] elapsed_16;
  logic [16:0] lead_threshold;
  logic [10:0] reuse_threshold;
  logic        ring_8;

  // cycles since the last input line start
  always_ff @(posedge clk or negedge rst_n) begin
    // No input has been seen after a reset, so the generator starts in free run.
    if (!rst_n) begin
      elapsed       <= '0;
      input_timeout <= 1'b1;
    end else if (wr_line_start) begin
      elapsed       <= 23'd1;
      input_timeout <= 1'b0;
    end else if (!input_timeout) begin
      elapsed       <= elapsed + 23'd1;
      input_timeout <= elapsed == 23'(TIMEOUT_CYCLES - 1);
    end
  end

  assign elapsed_16 = (elapsed[22:16] != '0) ? 16'hFFFF : elapsed[15:0];

  // active time, line period and lines per frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen   <= 1'b0;
      meas_active <= '0;
      // Unmeasured period: the overwrite rule passes and the reader's own
      // check guards the first lines after a reset.
      meas_period <= 16'hFFFF;
      meas_lines  <= '0;
      line_count  <= '0;
    end else begin
      done_seen <= wr_line_done;
      if (wr_line_done && !done_seen) begin
        meas_active <= elapsed_16;
      end
      // A line start after the time-out has no period before it
      if (wr_line_start) begin
        meas_period <= input_timeout ? 16'hFFFF : elapsed_16;
      end
      if (wr_frame_start) begin
        meas_lines <= line_count;
        line_count <= {11'd0, wr_line_start};
      end else if (wr_line_start && line_count != '1) begin
        line_count <= line_count + 12'd1;
      end
    end
  end

  // thresholds from the active time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_threshold  <= 17'(MARGIN);
      reuse_threshold <= 11'(MARGIN);
      ring_8          <= 1'b0;
    end else begin
      if (meas_active > 16'(OUT_W)) begin
        lead_threshold <= {1'b0, meas_active} - 17'(OUT_W - MARGIN);
      end else begin
        lead_threshold <= 17'(MARGIN);
      end
      if (meas_active < 16'(OUT_W)) begin
        reuse_threshold <= 11'(OUT_W + MARGIN) - meas_active[10:0];
      end else begin
        reuse_threshold <= 11'(MARGIN);
      end
      ring_8 <= in_width <= 12'd1024;
    end
  end

  // ==========================================================================
  // Decision pipeline
  // ==========================================================================

  logic [10:0]        snap_line;
  logic               snap_done;
  logic [19:0]        snap_elapsed;
  logic [15:0]        snap_period;
  logic [10:0]        snap_top;
  logic [10:0]        snap_bottom;
  logic [3:0]         snap_ring;

  logic               order_before;
  logic               order_equal;
  logic               order_done;
  logic               order_late;
  logic signed [12:0] order_ahead;
  logic [19:0]        order_elapsed;
  logic [15:0]        order_period;

  logic               product_lead;
  logic               product_ahead;
  logic [19:0]        product_low;
  logic [19:0]        product_high;
  logic [19:0]        product_elapsed;
  logic [3:0]         ahead_lines;

  logic               sum_lead;
  logic               sum_ahead;
  logic [19:0]        sum_product;
  logic [19:0]        sum_elapsed;

  logic               slack_lead;
  logic               slack_ahead;
  logic signed [20:0] slack;
  logic               reuse;

  // snapshot of the writer and the next line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_line    <= '0;
      snap_done    <= 1'b0;
      snap_elapsed <= '0;
      snap_period  <= '0;
      snap_top     <= '0;
      snap_bottom  <= '0;
      snap_ring    <= 4'd4;
    end else begin
      snap_line    <= wr_line;
      snap_done    <= wr_line_done;
      if (wr_line_start) begin
        snap_elapsed <= '0;
      end else if (elapsed[22:20] != '0) begin
        snap_elapsed <= '1;
      end else begin
        snap_elapsed <= elapsed[19:0];
      end
      snap_period  <= meas_period;
      snap_top     <= next_top;
      snap_bottom  <= next_bottom;
      snap_ring    <= ring_8 ? 4'd8 : 4'd4;
    end
  end

  // line order and lines ahead, q = clampl(m-1) + R - n_w
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_before  <= 1'b0;
      order_equal   <= 1'b0;
      order_done    <= 1'b0;
      order_late    <= 1'b0;
      order_ahead   <= '0;
      order_elapsed <= '0;
      order_period  <= '0;
    end else begin
      order_before  <= snap_bottom < snap_line;
      order_equal   <= snap_bottom == snap_line;
      order_done    <= snap_done;
      order_late    <= snap_elapsed >= {3'b000, lead_threshold};
      order_ahead   <= signed'({2'b00, snap_top}) + signed'({9'd0, snap_ring}) - signed'({2'b00, snap_line});
      order_elapsed <= snap_elapsed;
      order_period  <= snap_period;
    end
  end

  // q * P in two partial sums
  always_comb begin
    if (order_ahead > 13'sd15) begin
      ahead_lines = 4'd15;
    end else begin
      ahead_lines = order_ahead[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_lead    <= 1'b0;
      product_ahead   <= 1'b0;
      product_low     <= '0;
      product_high    <= '0;
      product_elapsed <= '0;
    end else begin
      product_lead    <= order_before || (order_equal && (order_done || order_late));
      product_ahead   <= order_ahead > 13'sd0;
      product_low     <= (ahead_lines[0] ? {4'd0, order_period} : 20'd0)
                       + (ahead_lines[1] ? {3'd0, order_period, 1'b0} : 20'd0);
      product_high    <= (ahead_lines[2] ? {2'd0, order_period, 2'b00} : 20'd0)
                       + (ahead_lines[3] ? {1'd0, order_period, 3'b000} : 20'd0);
      product_elapsed <= order_elapsed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_lead    <= 1'b0;
      sum_ahead   <= 1'b0;
      sum_product <= '0;
      sum_elapsed <= '0;
    end else begin
      sum_lead    <= product_lead;
      sum_ahead   <= product_ahead;
      sum_product <= product_low + product_high;
      sum_elapsed <= product_elapsed;
    end
  end

  // q*P - e against 48 - min(0, A - 1600)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slack_lead  <= 1'b0;
      slack_ahead <= 1'b0;
      slack       <= '0;
    end else begin
      slack_lead  <= sum_lead;
      slack_ahead <= sum_ahead;
      slack       <= signed'({1'b0, sum_product}) - signed'({1'b0, sum_elapsed});
    end
  end

  assign reuse = slack_ahead && (slack >= signed'({10'd0, reuse_threshold}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_go   <= 1'b0;
      sched_miss <= 1'b0;
    end else begin
      sched_go   <= slack_lead && reuse;
      sched_miss <= !reuse;
    end
  end

endmodule
