// ============================================================================
// spi_slave.sv  --  SPI mode 0 slave with request holding register
// ============================================================================

module spi_slave (
  input  logic        clk_spi,
  input  logic        rst_n,
  input  logic        cs_clear_en,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // Holding register towards the core
  output logic        req_toggle,
  output logic        req_write,
  output logic [6:0]  req_addr,
  output logic [15:0] req_data,

  // Read response from the core
  input  logic        rsp_toggle,
  input  logic [15:0] rsp_data
);

  // Edge numbers within a frame, counted after the edge
  localparam logic [5:0] EDGE_COMMAND   = 6'd1;
  localparam logic [5:0] EDGE_ADDRESS   = 6'd8;
  localparam logic [5:0] EDGE_WORD_HEAD = 6'd9;
  localparam logic [5:0] EDGE_READ_DATA = 6'd16;
  localparam logic [5:0] EDGE_WORD_END  = 6'd24;
  localparam logic [5:0] EDGE_READ_END  = 6'd33;

  // ==========================================================================
  // Clears
  // ==========================================================================

  logic frame_clear_n;
  logic shift_clear_n;

  // spi_cs_n high ends a frame, but outside func mode only together with rst_n,
  // so scan shift never clears these flops
  assign frame_clear_n = ~(spi_cs_n & (cs_clear_en | ~rst_n));
  assign shift_clear_n = frame_clear_n & rst_n;

  // ==========================================================================
  // Bit counter and frame enable
  // ==========================================================================

  logic [5:0] bit_count;
  logic [5:0] bit_count_next;
  logic       frame_enable;
  logic       edge_accept;
  logic       read_frame;

  // Edges after a reset within a frame are ignored until spi_cs_n has been high
  assign edge_accept = frame_enable | (bit_count == 6'd0);

  always_comb begin
    if (!read_frame && bit_count == EDGE_WORD_END) begin
      bit_count_next = EDGE_WORD_HEAD;
    end else if (bit_count == EDGE_READ_END) begin
      bit_count_next = bit_count;
    end else begin
      bit_count_next = bit_count + 6'd1;
    end
  end

  // Cleared by spi_cs_n alone, so a frame cut by rst_n stays blocked
  always_ff @(posedge clk_spi or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      bit_count <= '0;
    end else if (edge_accept) begin
      bit_count <= bit_count_next;
    end
  end

  always_ff @(posedge clk_spi or negedge rst_n) begin
    if (!rst_n) begin
      frame_enable <= 1'b0;
    end else if (edge_accept) begin
      frame_enable <= 1'b1;
    end
  end

  // ==========================================================================
  // Receive shift register, command and word address
  // ==========================================================================

  logic [14:0] rx_shift;
  logic [15:0] rx_word;
  logic [6:0]  rx_address;
  logic [6:0]  word_addr;
  logic [6:0]  word_addr_next;
  logic        command_edge;
  logic        address_edge;
  logic        word_edge;

  assign rx_word    = {rx_shift[14:0], spi_mosi};
  assign rx_address = rx_word[6:0];

  assign command_edge = edge_accept & (bit_count_next == EDGE_COMMAND);
  assign address_edge = edge_accept & (bit_count_next == EDGE_ADDRESS);
  assign word_edge    = edge_accept & ~read_frame & (bit_count_next == EDGE_WORD_END);

  // Burst writes wrap from COEF_DATA3 back to COEF_DATA0
  always_comb begin
    if (word_addr == admiral_pkg::REG_COEF_DATA3) begin
      word_addr_next = admiral_pkg::REG_COEF_DATA0;
    end else begin
      word_addr_next = word_addr + 7'd1;
    end
  end

  always_ff @(posedge clk_spi or negedge shift_clear_n) begin
    if (!shift_clear_n) begin
      rx_shift   <= '0;
      read_frame <= 1'b0;
      word_addr  <= '0;
    end else if (edge_accept) begin
      rx_shift <= rx_word[14:0];
      if (command_edge) begin
        read_frame <= spi_mosi;
      end
      if (address_edge) begin
        word_addr <= rx_address;
      end else if (word_edge) begin
        word_addr <= word_addr_next;
      end
    end
  end

  // ==========================================================================
  // Holding register and request toggle
  // ==========================================================================

  // Written on the last edge of a word; the core samples it after the toggle
  always_ff @(posedge clk_spi or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_write  <= 1'b0;
      req_addr   <= '0;
      req_data   <= '0;
    end else if (address_edge && read_frame) begin
      req_toggle <= ~req_toggle;
      req_write  <= 1'b0;
      req_addr   <= rx_address;
    end else if (word_edge) begin
      req_toggle <= ~req_toggle;
      req_write  <= 1'b1;
      req_addr   <= word_addr;
      req_data   <= rx_word;
    end
  end

  // ==========================================================================
  // Transmit shift register
  // ==========================================================================

  logic [15:0] tx_shift;
  logic        response_ready;
  logic        load_edge;

  // The response has been stable for several clk_spi periods when it is loaded
  assign response_ready = (rsp_toggle == req_toggle);
  assign load_edge      = edge_accept & read_frame & (bit_count_next == EDGE_READ_DATA);

  always_ff @(posedge clk_spi or negedge shift_clear_n) begin
    if (!shift_clear_n) begin
      tx_shift <= '0;
    end else if (load_edge) begin
      tx_shift <= response_ready ? rsp_data : 16'h0000;
    end else if (edge_accept) begin
      tx_shift <= {tx_shift[14:0], 1'b0};
    end
  end

  assign spi_miso = tx_shift[15];

endmodule
