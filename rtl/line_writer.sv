// ============================================================================
// line_writer.sv  --  input line addressing, window reads and tagged writes
// ============================================================================

module line_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [25:0]      in_data,
  input  logic [11:0]      in_width,
  input  logic [11:0]      in_height,
  input  logic [3:0]       cls_eq,
  input  logic [3:0]       cls_run,
  input  logic [7:0]       cls_grad,
  output logic [7:0]       pa_men,
  output logic [7:0]       pa_wen,
  output logic [7:0][9:0]  pa_addr,
  output logic [7:0][31:0] pa_wdata,
  input  logic [7:0][31:0] pa_rdata,
  output logic             wr_frame_start,
  output logic             wr_line_start,
  output logic [10:0]      wr_line,
  output logic [11:0]      wr_col,
  output logic             wr_line_done
);

  // Read data of a request presented in cycle t is on pa_rdata in cycle t + 2.
  // Three stages after decode give the pixel exactly that delay.
  localparam int CARRY_STAGES = 3;

  typedef struct packed {
    logic        first;
    logic        last;
    logic        forward;
    logic        frame_start;
    logic [3:1]  above;
    logic [1:0]  pair;
    logic        parity;
    logic [9:0]  address;
    logic [23:0] pixel;
  } pixel_info;

  // ==========================================================================
  // Arrival: line and column count
  // ==========================================================================

  logic        in_frame_start;
  logic        in_line_start;
  logic        frame_seen;
  logic [11:0] next_column;
  logic [10:0] line_index;
  logic [11:0] arrival_column;
  logic [10:0] arrival_line;

  assign in_frame_start = in_data[25];
  assign in_line_start  = in_data[24];

  always_comb begin
    arrival_column = in_line_start ? 12'd0 : next_column;
    if (in_frame_start) begin
      arrival_line = 11'd0;
    end else if (in_line_start & (line_index != 11'h7FF)) begin
      arrival_line = line_index + 11'd1;
    end else begin
      arrival_line = line_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen  <= 1'b0;
      next_column <= 12'd0;
      line_index  <= 11'd0;
    end else if (in_valid) begin
      frame_seen  <= frame_seen | in_frame_start;
      next_column <= (arrival_column == 12'hFFF) ? 12'hFFF : arrival_column + 12'd1;
      line_index  <= arrival_line;
    end
  end

  // ==========================================================================
  // Decode stage
  // ==========================================================================

  // The shadowed width and height change at the edge that loads a frame's
  // first pixel into this stage, so every decision that needs them is taken
  // here and carried with the pixel.

  logic        decode_valid;
  logic        decode_frame_start;
  logic [11:0] decode_column;
  logic [10:0] decode_line;
  logic [23:0] decode_pixel;
  logic        decode_accept;
  logic        decode_wide;
  logic [9:0]  decode_half_column;
  logic [3:1]  decode_above;
  logic [2:0]  above_line [1:3];
  logic [2:0]  read_index [1:3];
  logic [9:0]  read_address [1:3];
  logic [3:1]  read_request;
  pixel_info   decode_info;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= in_valid & (frame_seen | in_frame_start);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      decode_frame_start <= in_frame_start;
      decode_column      <= arrival_column;
      decode_line        <= arrival_line;
      decode_pixel       <= in_data[23:0];
    end
  end

  // Acceptance and ring addressing
  assign decode_accept      = decode_valid & (decode_column < in_width) & ({1'b0, decode_line} < in_height);
  assign decode_wide        = in_width > 12'd1024;
  assign decode_half_column = decode_wide ? decode_column[10:1] : {1'b0, decode_column[9:1]};

  always_comb begin
    for (int offset = 1; offset <= 3; offset++) begin
      decode_above[offset] = decode_line >= 11'(offset);
      above_line[offset]   = decode_line[2:0] - 3'(offset);
      read_index[offset]   = {above_line[offset][1:0], decode_column[0]};
      read_address[offset] = {decode_half_column[9] | (above_line[offset][2] & ~decode_wide), decode_half_column[8:0]};
      read_request[offset] = decode_accept & decode_above[offset];
    end
  end

  // Reads of a line's first columns
  // A pixel is written up to 8 cycles after its right neighbour's decode, or
  // after the next line's first decode for a short line's last pixel, and the
  // next line decodes column x at least x + 1 or x cycles after that. Only
  // its reads of columns 0 to 7 can therefore come before the write. Each of
  // those reads that the line above reached is marked, and the classifier
  // takes the pixel and tag from its copy of the line's first columns.
  logic       decode_near;
  logic [2:0] previous_reach;
  logic [2:0] above_reach;
  logic [2:0] line_above_reach;

  assign decode_near = decode_column < 12'd8;

  always_ff @(posedge clk) begin
    if (decode_accept) begin
      previous_reach <= decode_near ? decode_column[2:0] : 3'd7;
      if (decode_info.first) begin
        above_reach <= previous_reach;
      end
    end
  end

  assign line_above_reach = decode_info.first ? previous_reach : above_reach;

  assign decode_info.first       = decode_column == 12'd0;
  assign decode_info.last        = decode_column == in_width - 12'd1;
  assign decode_info.forward     = read_request[1] & decode_near & (decode_column[2:0] <= line_above_reach);
  assign decode_info.frame_start = decode_frame_start;
  assign decode_info.above       = decode_above;
  assign decode_info.pair        = decode_line[1:0];
  assign decode_info.parity      = decode_column[0];
  assign decode_info.address     = {decode_half_column[9] | (decode_line[2] & ~decode_wide), decode_half_column[8:0]};
  assign decode_info.pixel       = decode_pixel;

  // ==========================================================================
  // Carry stages while the lines above are read
  // ==========================================================================

  logic      carry_valid [CARRY_STAGES];
  pixel_info carry_info [CARRY_STAGES];

  for (genvar stage = 0; stage < CARRY_STAGES; stage++) begin : gen_carry
    logic      stage_enable;
    logic      stage_clock;
    pixel_info stage_info;

    if (stage == 0) begin : gen_first
      assign stage_enable = decode_accept;
    end else begin : gen_next
      assign stage_enable = carry_valid[stage - 1];
    end

    clock_gate carry_gate (
      .clk     (clk),
      .enable  (stage_enable),
      .test_en (scan_en),
      .gclk    (stage_clock)
    );

    if (stage == 0) begin : gen_first_data
      always_ff @(posedge stage_clock) begin
        stage_info <= decode_info;
      end
    end else begin : gen_next_data
      always_ff @(posedge stage_clock) begin
        stage_info <= carry_info[stage - 1];
      end
    end

    assign carry_info[stage] = stage_info;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        carry_valid[stage] <= 1'b0;
      end else begin
        carry_valid[stage] <= stage_enable;
      end
    end
  end

  // ==========================================================================
  // Column assembly
  // ==========================================================================

  // Lines above the frame's first line are replaced by the pixel's own line,
  // and the first line sees a tag of 0 above it.

  pixel_info        column_info;
  logic [3:0][23:0] column_pixel;
  logic [3:0]       column_tag;
  // Only the text and confidence bits of the tag above are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      above_word [1:3];
  /* verilator lint_on UNUSEDSIGNAL */

  assign column_info = carry_info[CARRY_STAGES - 1];

  always_comb begin
    column_pixel[0] = column_info.pixel;
    for (int offset = 1; offset <= 3; offset++) begin
      above_word[offset]   = pa_rdata[{column_info.pair - 2'(offset), column_info.parity}];
      column_pixel[offset] = column_info.above[offset] ? above_word[offset][23:0] : column_info.pixel;
    end
    column_tag = column_info.above[1] ? above_word[1][31:28] : 4'd0;
  end

  // ==========================================================================
  // Classifier
  // ==========================================================================

  logic        write_valid;
  logic        write_first;
  logic        write_last;
  logic        write_frame_start;
  logic [31:0] write_word;
  logic [12:0] write_side;
  logic [2:0]  write_index;
  logic [9:0]  write_address;

  pixel_classifier #(
    .SIDE_WIDTH (13)
  ) classifier (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .column_valid       (carry_valid[CARRY_STAGES - 1]),
    .column_first       (column_info.first),
    .column_last        (column_info.last),
    .column_forward     (column_info.forward),
    .column_frame_start (column_info.frame_start),
    .column_pixel       (column_pixel),
    .column_tag         (column_tag),
    .column_side        ({column_info.pair, column_info.parity, column_info.address}),
    .cls_eq             (cls_eq),
    .cls_run            (cls_run),
    .cls_grad           (cls_grad),
    .tag_valid          (write_valid),
    .tag_first          (write_first),
    .tag_last           (write_last),
    .tag_frame_start    (write_frame_start),
    .tag_word           (write_word),
    .tag_side           (write_side)
  );

  assign write_index   = write_side[12:10];
  assign write_address = write_side[9:0];

  // ==========================================================================
  // Port A requests
  // ==========================================================================

  // At a line start the reads of the previous line can meet the last writes
  // of that line on one SRAM. The read keeps the port and the write waits one
  // cycle in the hold register, where it always wins the next cycle, because
  // consecutive accesses to one SRAM are never in adjacent cycles. A line's
  // first write also waits while the hold register drains, so that two lines
  // never finish in the same cycle.

  logic        hold_valid;
  logic        hold_first;
  logic        hold_last;
  logic        hold_frame_start;
  logic [2:0]  hold_index;
  logic [9:0]  hold_address;
  logic [31:0] hold_word;
  logic [7:0]  read_hit;
  logic [7:0]  hold_hit;
  logic [7:0]  fresh_hit;
  logic [7:0][9:0] read_address_by_sram;
  logic        fresh_blocked;
  logic        fresh_go;
  logic        fresh_defer;
  logic [7:0]  men_next;
  logic [7:0]  wen_next;
  logic [1:0]  write_data_enable;
  logic [31:0] write_data [2];

  always_comb begin
    for (int sram = 0; sram < 8; sram++) begin
      read_hit[sram]             = 1'b0;
      read_address_by_sram[sram] = 10'd0;
      for (int offset = 1; offset <= 3; offset++) begin
        if (read_request[offset] & (read_index[offset] == 3'(sram))) begin
          read_hit[sram]             = 1'b1;
          read_address_by_sram[sram] = read_address[offset];
        end
      end
    end
  end

  assign fresh_blocked = read_hit[write_index] | (hold_valid & (write_first | (hold_index == write_index)));
  assign fresh_go      = write_valid & ~fresh_blocked;
  assign fresh_defer   = write_valid & fresh_blocked;

  always_comb begin
    for (int sram = 0; sram < 8; sram++) begin
      hold_hit[sram]  = hold_valid & (hold_index == 3'(sram));
      fresh_hit[sram] = fresh_go & (write_index == 3'(sram));
      wen_next[sram]  = hold_hit[sram] | fresh_hit[sram];
      men_next[sram]  = wen_next[sram] | read_hit[sram];
    end
    for (int parity = 0; parity < 2; parity++) begin
      write_data_enable[parity] = (hold_valid & (hold_index[0] == 1'(parity))) | (fresh_go & (write_index[0] == 1'(parity)));
    end
  end

  // Request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pa_men  <= 8'd0;
      pa_wen  <= 8'd0;
      pa_addr <= '0;
    end else begin
      pa_men <= men_next;
      pa_wen <= wen_next;
      for (int sram = 0; sram < 8; sram++) begin
        if (hold_hit[sram]) begin
          pa_addr[sram] <= hold_address;
        end else if (fresh_hit[sram]) begin
          pa_addr[sram] <= write_address;
        end else if (read_hit[sram]) begin
          pa_addr[sram] <= read_address_by_sram[sram];
        end
      end
    end
  end

  // Write data, one register for each parity
  // Two writes in one cycle are always adjacent pixels of one line.
  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (write_data_enable[parity]) begin
        write_data[parity] <= (hold_valid & (hold_index[0] == 1'(parity))) ? hold_word : write_word;
      end
    end
  end

  always_comb begin
    for (int sram = 0; sram < 8; sram++) begin
      pa_wdata[sram] = write_data[sram % 2];
    end
  end

  // Hold register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= fresh_defer;
    end
  end

  always_ff @(posedge clk) begin
    if (fresh_defer) begin
      hold_first       <= write_first;
      hold_last        <= write_last;
      hold_frame_start <= write_frame_start;
      hold_index       <= write_index;
      hold_address     <= write_address;
      hold_word        <= write_word;
    end
  end

  // ==========================================================================
  // Writer status
  // ==========================================================================

  // The status counts a write from the cycle after it is presented, when the
  // word is in the SRAM.

  logic [1:0] present_count;
  logic       present_first;
  logic       present_last;
  logic       present_frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_count       <= 2'd0;
      present_first       <= 1'b0;
      present_last        <= 1'b0;
      present_frame_start <= 1'b0;
    end else begin
      present_count       <= {1'b0, hold_valid} + {1'b0, fresh_go};
      present_first       <= (hold_valid & hold_first) | (fresh_go & write_first);
      present_last        <= (hold_valid & hold_last) | (fresh_go & write_last);
      present_frame_start <= (hold_valid & hold_first & hold_frame_start) | (fresh_go & write_first & write_frame_start);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_frame_start <= 1'b0;
      wr_line_start  <= 1'b0;
      wr_line        <= 11'd0;
      wr_col         <= 12'd0;
      wr_line_done   <= 1'b0;
    end else begin
      wr_frame_start <= present_first & present_frame_start;
      wr_line_start  <= present_first;
      if (present_first) begin
        wr_line      <= present_frame_start ? 11'd0 : wr_line + 11'd1;
        wr_col       <= {10'd0, present_count};
        wr_line_done <= present_last;
      end else begin
        wr_col       <= wr_col + {10'd0, present_count};
        wr_line_done <= wr_line_done | present_last;
      end
    end
  end

endmodule
