// ============================================================================
// vin_fifo.sv  --  input pixel FIFO from clk_vin into clk_core
// ============================================================================

module vin_fifo (
  input  logic        clk_vin,
  input  logic        rst_vin_n,
  input  logic        rst_vin_hard_n,
  input  logic        wr_valid,
  input  logic [25:0] wr_data,
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        rst_dp_n,
  input  logic        scan_en,
  output logic        rd_valid,
  output logic [25:0] rd_data,
  output logic        ovf_pulse
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    end
    return value;
  endfunction

  logic [25:0] entry [DEPTH];
  logic [4:0]  read_gray;
  logic        read_ready;

  // ==========================================================================
  // Write side (clk_vin)
  // ==========================================================================

  logic [4:0] write_pointer;
  logic [4:0] write_gray;
  logic [4:0] write_pointer_next;
  logic [4:0] read_gray_synced;
  logic       read_ready_synced;
  logic       write_active;
  logic       write_armed;
  logic       write_request;
  logic       write_full;
  logic       write_enable;
  logic       overflow_toggle;

  sync_2ff #(.WIDTH(5)) read_gray_sync (
    .clk   (clk_vin),
    .rst_n (rst_vin_hard_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  sync_2ff #(.WIDTH(1)) read_ready_sync (
    .clk   (clk_vin),
    .rst_n (rst_vin_n),
    .d     (read_ready),
    .q     (read_ready_synced)
  );

  // Admission
  // Entries are taken only while the read side is ready, starting at a
  // frame start, so the reader never sees a partial frame after a reset.
  assign write_full         = write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign write_request      = wr_valid & read_ready_synced & (write_armed | wr_data[25]);
  assign write_enable       = write_request & ~write_full;
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge clk_vin or negedge rst_vin_n) begin
    if (!rst_vin_n) begin
      write_active <= 1'b0;
      write_armed  <= 1'b0;
    end else begin
      write_active <= 1'b1;
      write_armed  <= read_ready_synced & (write_armed | (wr_valid & wr_data[25]));
    end
  end

  // Gray pointer and overflow toggle
  // These are cleared by the chip reset only, so a soft reset of one side
  // never moves a pointer that the other side is synchronizing.
  always_ff @(posedge clk_vin or negedge rst_vin_hard_n) begin
    if (!rst_vin_hard_n) begin
      write_pointer   <= 5'd0;
      write_gray      <= 5'd0;
      overflow_toggle <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer_next;
        write_gray    <= to_gray(write_pointer_next);
      end
      if (write_request & write_full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // Entry storage
  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic        entry_clock;
    logic [25:0] entry_value;

    clock_gate entry_gate (
      .clk     (clk_vin),
      .enable  (write_enable & (write_pointer[3:0] == index)),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= wr_data;
    end

    assign entry[index] = entry_value;
  end

  // ==========================================================================
  // Read side (clk_core)
  // ==========================================================================

  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_next;
  logic [4:0]  write_gray_synced;
  logic [4:0]  write_pointer_synced;
  logic        write_active_synced;
  logic        read_empty;
  logic        read_pop;
  logic        discard;
  logic [25:0] read_entry;
  logic        overflow_synced;
  logic        overflow_seen;

  sync_2ff #(.WIDTH(5)) write_gray_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  sync_2ff #(.WIDTH(1)) write_active_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (write_active),
    .q     (write_active_synced)
  );

  sync_2ff #(.WIDTH(1)) overflow_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (overflow_toggle),
    .q     (overflow_synced)
  );

  // Pop
  // Until both sides are out of reset the read pointer follows the write
  // pointer, so everything written meanwhile is dropped.
  assign write_pointer_synced = from_gray(write_gray_synced);
  assign read_empty           = read_gray == write_gray_synced;
  assign read_pop             = read_ready & ~read_empty;
  assign read_entry           = entry[read_pointer[3:0]];
  assign read_pointer_next    = read_ready ? read_pointer + {4'd0, read_pop} : write_pointer_synced;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pointer <= 5'd0;
      read_gray    <= 5'd0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= to_gray(read_pointer_next);
    end
  end

  // Discard until a frame start
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      read_ready <= 1'b0;
      discard    <= 1'b1;
      rd_valid   <= 1'b0;
    end else begin
      read_ready <= write_active_synced;
      if (!read_ready) begin
        discard <= 1'b1;
      end else if (read_pop & read_entry[25]) begin
        discard <= 1'b0;
      end
      rd_valid <= read_pop & (~discard | read_entry[25]);
    end
  end

  always_ff @(posedge clk) begin
    if (read_pop) begin
      rd_data <= read_entry;
    end
  end

  // Overflow pulse
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overflow_seen <= 1'b0;
      ovf_pulse     <= 1'b0;
    end else begin
      overflow_seen <= overflow_synced;
      ovf_pulse     <= overflow_synced ^ overflow_seen;
    end
  end

endmodule
