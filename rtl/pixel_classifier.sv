// ============================================================================
// pixel_classifier.sv  --  window features and line hysteresis tag
// ============================================================================

module pixel_classifier #(
  parameter int SIDE_WIDTH = 13
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  column_valid,
  input  logic                  column_first,
  input  logic                  column_last,
  input  logic                  column_forward,
  input  logic                  column_frame_start,
  input  logic [3:0][23:0]      column_pixel,
  input  logic [3:0]            column_tag,
  input  logic [SIDE_WIDTH-1:0] column_side,
  input  logic [3:0]            cls_eq,
  input  logic [3:0]            cls_run,
  input  logic [7:0]            cls_grad,
  output logic                  tag_valid,
  output logic                  tag_first,
  output logic                  tag_last,
  output logic                  tag_frame_start,
  output logic [31:0]           tag_word,
  output logic [SIDE_WIDTH-1:0] tag_side
);

  typedef struct packed {
    logic                  first;
    logic                  last;
    logic                  forward;
    logic                  frame_start;
    logic [3:0]            tag;
    logic [SIDE_WIDTH-1:0] side;
    logic [3:0][23:0]      pixel;
    logic [3:0]            left_match;
    logic [7:0]            left_luma;
  } column_entry;

  function automatic logic [7:0] luma(input logic [23:0] pixel);
    return 8'(({2'd0, pixel[23:16]} + {1'b0, pixel[15:8], 1'b0} + {2'd0, pixel[7:0]} + 10'd2) >> 2);
  endfunction

  function automatic logic [7:0] difference(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // ==========================================================================
  // Column window
  // ==========================================================================

  // A pixel is scored once its right neighbour has arrived, or at once when
  // it ends its line. A line that ends early is scored when the next line
  // starts, with its last pixel standing in for the missing right neighbour.
  // The left column is kept only as its matches against each arriving pixel
  // and its luma, which is all that scoring needs of it.

  column_entry newest;
  column_entry middle;
  logic [3:0]  arrival_match;
  logic [3:0]  newest_self;
  logic [3:1]  middle_self;
  logic [3:0]  cross_match;
  logic [7:0]  newest_luma;
  logic        newest_pending;
  logic        newest_waiting;
  logic        column_clock;
  logic        event_next;
  logic        event_break;
  logic        event_end;
  logic        event_valid;
  column_entry centre;
  logic [3:0]  centre_self;
  logic [3:0]  right_match;
  logic [3:0]  left_match;
  logic [7:0]  centre_luma;
  logic [7:0]  right_luma;
  logic [7:0]  left_luma;

  clock_gate column_gate (
    .clk     (clk),
    .enable  (column_valid),
    .test_en (scan_en),
    .gclk    (column_clock)
  );

  always_comb begin
    for (int line = 0; line < 4; line++) begin
      arrival_match[line] = newest.pixel[line] == column_pixel[0];
    end
  end

  // Copy of the line's first columns
  // The next line's reads of these columns can come before their writes, so
  // each pixel is kept here as it arrives and its tag in stage 2. A marked
  // read takes the entry before the next line's own pixel replaces it.
  logic [3:0]       arrival_count;
  logic [3:0]       arrival_column;
  logic             arrival_front;
  logic [23:0]      front_pixel [8];
  logic [3:0][23:0] arrival_pixel;

  assign arrival_column = column_first ? 4'd0 : arrival_count;
  assign arrival_front  = ~arrival_column[3];

  always_ff @(posedge column_clock or negedge rst_n) begin
    if (!rst_n) begin
      arrival_count <= 4'd0;
    end else if (arrival_front) begin
      arrival_count <= arrival_column + 4'd1;
    end
  end

  always_ff @(posedge column_clock) begin
    if (arrival_front) begin
      front_pixel[arrival_column[2:0]] <= column_pixel[0];
    end
  end

  always_comb begin
    arrival_pixel = column_pixel;
    if (column_forward) begin
      arrival_pixel[1] = front_pixel[arrival_column[2:0]];
    end
  end

  assign newest_luma = luma(newest.pixel[0]);

  always_ff @(posedge column_clock) begin
    newest.first       <= column_first;
    newest.last        <= column_last;
    newest.forward     <= column_forward;
    newest.frame_start <= column_frame_start;
    newest.tag         <= column_tag;
    newest.side        <= column_side;
    newest.pixel       <= arrival_pixel;
    newest.left_match  <= arrival_match;
    newest.left_luma   <= newest_luma;
    middle             <= newest;
    middle_self        <= newest_self[3:1];
  end

  // Column matches
  // Both candidate columns are compared in parallel, so that the event
  // decision selects a few result bits instead of the pixel buses.
  always_comb begin
    for (int line = 0; line < 4; line++) begin
      newest_self[line] = newest.pixel[line] == newest.pixel[0];
      cross_match[line] = newest.pixel[line] == middle.pixel[0];
    end
  end

  // Scoring events
  // The events are registered from the arriving column, one cycle ahead of
  // their use, because they select the whole window.
  assign newest_waiting = newest_pending & ~event_end;
  assign event_valid    = event_next | event_break | event_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_pending <= 1'b0;
      event_next     <= 1'b0;
      event_break    <= 1'b0;
      event_end      <= 1'b0;
    end else begin
      newest_pending <= column_valid | newest_waiting;
      event_next     <= column_valid & ~column_first;
      event_break    <= column_valid & column_first & newest_waiting;
      event_end      <= ~column_valid & newest_waiting & newest.last;
    end
  end

  // Window with edge replacement
  // The middle column's luma is the newest column's left luma.
  assign centre      = event_end ? newest : middle;
  assign centre_self = event_end ? newest_self : {middle_self, 1'b1};
  assign right_match = event_next ? cross_match : centre_self;
  assign centre_luma = event_end ? newest_luma : newest.left_luma;
  assign right_luma  = (event_next | event_end) ? newest_luma : newest.left_luma;

  always_comb begin
    if (centre.first) begin
      left_match = centre_self;
      left_luma  = centre_luma;
    end else begin
      left_match = centre.left_match;
      left_luma  = centre.left_luma;
    end
  end

  // ==========================================================================
  // Stage 1: matches, luma and run length
  // ==========================================================================

  logic                  stage1_valid;
  logic                  stage1_first;
  logic                  stage1_last;
  logic                  stage1_forward;
  logic                  stage1_frame_start;
  logic [10:0]           stage1_match;
  logic [7:0]            stage1_luma_left;
  logic [7:0]            stage1_luma_right;
  logic [7:0]            stage1_luma_centre;
  logic [7:0]            stage1_luma_above;
  logic [3:0]            stage1_run;
  logic [3:0]            stage1_tag_above;
  logic [23:0]           stage1_pixel;
  logic [SIDE_WIDTH-1:0] stage1_side;
  logic [10:0]           match;
  logic [3:0]            run_next;
  logic                  stage1_clock;

  // Matches against the centre
  assign match[3:0]  = left_match;
  assign match[7:4]  = right_match;
  assign match[10:8] = centre_self[3:1];

  // Run length
  // stage1_run holds the run of the previous scored pixel, which is the left
  // neighbour whenever the centre is not the first pixel of its line.
  always_comb begin
    if (centre.first | ~match[0]) begin
      run_next = 4'd0;
    end else if (stage1_run == 4'd15) begin
      run_next = 4'd15;
    end else begin
      run_next = stage1_run + 4'd1;
    end
  end

  clock_gate stage1_gate (
    .clk     (clk),
    .enable  (event_valid),
    .test_en (scan_en),
    .gclk    (stage1_clock)
  );

  always_ff @(posedge stage1_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage1_run <= 4'd0;
    end else begin
      stage1_run <= run_next;
    end
  end

  always_ff @(posedge stage1_clock) begin
    stage1_first       <= centre.first;
    stage1_last        <= centre.last;
    stage1_forward     <= centre.forward;
    stage1_frame_start <= centre.frame_start;
    stage1_match       <= match;
    stage1_luma_left   <= left_luma;
    stage1_luma_right  <= right_luma;
    stage1_luma_centre <= centre_luma;
    stage1_luma_above  <= luma(centre.pixel[1]);
    stage1_tag_above   <= centre.tag;
    stage1_pixel       <= centre.pixel[0];
    stage1_side        <= centre.side;
  end

  // ==========================================================================
  // Stage 2: match count and gradient
  // ==========================================================================

  logic                  stage2_valid;
  logic                  stage2_first;
  logic                  stage2_last;
  logic                  stage2_forward;
  logic                  stage2_frame_start;
  logic [3:0]            stage2_count;
  logic [7:0]            stage2_gradient;
  logic [3:0]            stage2_run;
  logic [3:0]            stage2_tag_above;
  logic [23:0]           stage2_pixel;
  logic [SIDE_WIDTH-1:0] stage2_side;
  logic [3:0]            threshold_eq;
  logic [3:0]            threshold_run;
  logic [7:0]            threshold_gradient;
  logic [3:0]            count;
  logic [7:0]            horizontal_difference;
  logic [7:0]            vertical_difference;
  logic                  stage2_clock;

  always_comb begin
    count = 4'd0;
    for (int index = 0; index < 11; index++) begin
      count = count + {3'd0, stage1_match[index]};
    end
  end

  assign horizontal_difference = difference(stage1_luma_right, stage1_luma_left);
  assign vertical_difference   = difference(stage1_luma_centre, stage1_luma_above);

  clock_gate stage2_gate (
    .clk     (clk),
    .enable  (stage1_valid),
    .test_en (scan_en),
    .gclk    (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_first       <= stage1_first;
    stage2_last        <= stage1_last;
    stage2_forward     <= stage1_forward;
    stage2_frame_start <= stage1_frame_start;
    stage2_count       <= count;
    stage2_gradient    <= (horizontal_difference > vertical_difference) ? horizontal_difference : vertical_difference;
    stage2_run         <= stage1_run;
    stage2_tag_above   <= stage1_tag_above;
    stage2_pixel       <= stage1_pixel;
    stage2_side        <= stage1_side;
  end

  // Frame thresholds
  // The shadowed thresholds are taken when the frame's first pixel enters
  // stage 2, so pixels of the previous frame still ahead keep their own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_eq       <= 4'd0;
      threshold_run      <= 4'd0;
      threshold_gradient <= 8'd0;
    end else if (stage1_valid & stage1_frame_start) begin
      threshold_eq       <= cls_eq;
      threshold_run      <= cls_run;
      threshold_gradient <= cls_grad;
    end
  end

  // ==========================================================================
  // Tag: evidence and line hysteresis
  // ==========================================================================

  // The tag is left unregistered, because the writer registers it with the
  // SRAM request in the next step.

  logic       evidence;
  logic [3:0] tag_count;
  logic [3:0] tag_column;
  logic       tag_front;
  logic [3:0] front_tag [8];
  logic [3:0] tag_above;
  logic [2:0] confidence_above;
  logic [2:0] confidence;
  logic       text;

  // Tags of the line's first columns
  assign tag_column = stage2_first ? 4'd0 : tag_count;
  assign tag_front  = stage2_valid & ~tag_column[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_count <= 4'd0;
    end else if (tag_front) begin
      tag_count <= tag_column + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_front) begin
      front_tag[tag_column[2:0]] <= {text, confidence};
    end
  end

  assign tag_above        = stage2_forward ? front_tag[tag_column[2:0]] : stage2_tag_above;
  assign evidence         = (stage2_gradient >= threshold_gradient) & ((stage2_count >= threshold_eq) | (stage2_run >= threshold_run));
  assign confidence_above = tag_above[2:0];

  always_comb begin
    if (evidence) begin
      confidence = (confidence_above == 3'd7) ? 3'd7 : confidence_above + 3'd1;
    end else begin
      confidence = (confidence_above == 3'd0) ? 3'd0 : confidence_above - 3'd1;
    end
  end

  assign text = tag_above[3] ? (confidence >= 3'd3) : (confidence >= 3'd5);

  assign tag_valid       = stage2_valid;
  assign tag_first       = stage2_first;
  assign tag_last        = stage2_last;
  assign tag_frame_start = stage2_frame_start;
  assign tag_word        = {text, confidence, stage2_gradient[7:4], stage2_pixel};
  assign tag_side        = stage2_side;

  // Stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= event_valid;
      stage2_valid <= stage1_valid;
    end
  end

endmodule
