// ============================================================================
// mbist.sv  --  March C- memory BIST for all ten SRAMs
// ============================================================================

module mbist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            start,

  // Control and result
  output logic            bist_en,
  output logic            mem_hold,
  output logic            running,
  output logic            done,
  output logic            fail,
  output logic [9:0]      fail_map,

  // Line memory BIST ports
  output logic [7:0]      ba_men,
  output logic [7:0]      ba_wen,
  output logic [7:0][9:0] ba_addr,
  output logic [7:0]      bb_men,
  output logic [7:0][9:0] bb_addr,
  output logic [31:0]     line_wdata,

  // Coefficient memory BIST ports
  output logic            bv_men,
  output logic            bv_wen,
  output logic [5:0]      bv_addr,
  output logic            bh_men,
  output logic            bh_wen,
  output logic [5:0]      bh_addr,
  output logic [63:0]     coef_wdata,

  // Read data registered at the SRAMs, two cycles after the access
  input  logic [7:0][31:0] pa_rdata,
  input  logic [7:0][31:0] pb_rdata,
  input  logic [63:0]      rdata_v,
  input  logic [63:0]      rdata_h
);

  localparam logic [9:0] ADDRESS_LAST = 10'd1023;
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE
  } state_t;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  state_t state;
  logic   active_clk;
  logic   clock_enable;

  // Every register here holds still while idle and no start is pending
  assign clock_enable = start | (state != IDLE);

  clock_gate u_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .test_en (scan_en),
    .gclk    (active_clk)
  );

  // ==========================================================================
  // March element decode
  // ==========================================================================

  // Elements: 0 up w(b), 1 up r(b) w(~b), 2 up r(~b) w(b),
  //           3 down r(b) w(~b), 4 down r(~b) w(b), 5 up r(b)
  logic       background;
  logic [2:0] element;
  logic [9:0] address;
  logic       phase;

  logic       descending;
  logic       two_ops;
  logic       op_write;
  logic       read_value;
  logic       write_value;
  logic       trail_value;
  logic       trail_valid;
  logic [9:0] trail_address;
  logic       trail_read;
  logic       coef_active;
  logic       address_done;
  logic       element_done;

  assign descending  = (element == 3'd3) | (element == 3'd4);
  assign two_ops     = (element != 3'd0) & (element != ELEMENT_LAST);
  assign op_write    = (element == 3'd0) | (two_ops & phase);
  assign read_value  = background ^ ((element == 3'd2) | (element == 3'd4));
  assign write_value = background ^ ((element == 3'd1) | (element == 3'd3));

  // Port B reads the word that port A finished one step earlier, never the same word
  assign trail_valid   = descending ? (address != ADDRESS_LAST) : (address != 10'd0);
  assign trail_address = descending ? address + 10'd1 : address - 10'd1;
  assign trail_value   = (element == ELEMENT_LAST) ? background : write_value;
  assign trail_read    = ~op_write & trail_valid;

  // The 64-word coefficient SRAMs take the low end of every element
  assign coef_active = (address[9:6] == 4'd0);

  assign address_done = ~two_ops | phase;
  assign element_done = address_done & (descending ? (address == 10'd0) : (address == ADDRESS_LAST));

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [1:0] wait_count;

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
      bist_en    <= 1'b0;
      mem_hold   <= 1'b0;
      running    <= 1'b0;
      done       <= 1'b0;
      background <= 1'b0;
      element    <= '0;
      address    <= '0;
      phase      <= 1'b0;
    end else begin
      case (state)

        // Functional accesses are blocked two cycles before BIST_EN rises
        IDLE: begin
          if (start) begin
            state      <= HOLD;
            wait_count <= '0;
            mem_hold   <= 1'b1;
            running    <= 1'b1;
            done       <= 1'b0;
            background <= 1'b0;
            element    <= '0;
            address    <= '0;
            phase      <= 1'b0;
          end
        end

        HOLD: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state      <= ENTER;
            wait_count <= '0;
            bist_en    <= 1'b1;
          end
        end

        ENTER: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          if (!address_done) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!element_done) begin
              address <= descending ? address - 10'd1 : address + 10'd1;
            end else if (element != ELEMENT_LAST) begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) | (element == 3'd3)) ? ADDRESS_LAST : 10'd0;
            end else if (!background) begin
              background <= 1'b1;
              element    <= '0;
              address    <= '0;
            end else begin
              state      <= DRAIN;
              wait_count <= '0;
            end
          end
        end

        // The last access and its compare finish before BIST_EN falls
        DRAIN: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state      <= LEAVE;
            wait_count <= '0;
            bist_en    <= 1'b0;
          end
        end

        LEAVE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state    <= IDLE;
            mem_hold <= 1'b0;
            running  <= 1'b0;
            done     <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

  // ==========================================================================
  // Access registers
  // ==========================================================================

  logic       march_step;
  logic       access_men;
  logic       access_wen;
  logic [9:0] access_addr;
  logic       access_data;
  logic       access_trail;
  logic [9:0] access_trail_addr;
  logic       access_coef;

  assign march_step = (state == MARCH);

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_men        <= 1'b0;
      access_wen        <= 1'b0;
      access_addr       <= '0;
      access_data       <= 1'b0;
      access_trail      <= 1'b0;
      access_trail_addr <= '0;
      access_coef       <= 1'b0;
    end else begin
      access_men        <= march_step;
      access_wen        <= march_step & op_write;
      access_addr       <= address;
      access_data       <= write_value;
      access_trail      <= march_step & trail_read;
      access_trail_addr <= trail_address;
      access_coef       <= march_step & coef_active;
    end
  end

  assign ba_men     = {8{access_men}};
  assign ba_wen     = {8{access_wen}};
  assign ba_addr    = {8{access_addr}};
  assign bb_men     = {8{access_trail}};
  assign bb_addr    = {8{access_trail_addr}};
  assign line_wdata = {32{access_data}};

  assign bv_men     = access_coef;
  assign bv_wen     = access_coef & access_wen;
  assign bv_addr    = access_addr[5:0];
  assign bh_men     = access_coef;
  assign bh_wen     = access_coef & access_wen;
  assign bh_addr    = access_addr[5:0];
  assign coef_wdata = {64{access_data}};

  // ==========================================================================
  // Compare pipeline
  // ==========================================================================

  // Stage 0 is the cycle the access is at the SRAM pins; data is compared at
  // stage 2 and the result joins the fail map at stage 3.
  logic [2:0] check_a;
  logic [2:0] check_b;
  logic [2:0] check_coef;
  logic [2:0] expect_a;
  logic [2:0] expect_b;

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a    <= '0;
      check_b    <= '0;
      check_coef <= '0;
      expect_a   <= '0;
      expect_b   <= '0;
    end else begin
      check_a    <= {check_a[1:0], march_step & ~op_write};
      check_b    <= {check_b[1:0], march_step & trail_read};
      check_coef <= {check_coef[1:0], march_step & ~op_write & coef_active};
      expect_a   <= {expect_a[1:0], read_value};
      expect_b   <= {expect_b[1:0], trail_value};
    end
  end

  logic [9:0] mismatch;
  logic [9:0] stage3_mismatch;
  logic [9:0] ones_a;
  logic [9:0] zeros_a;
  logic [7:0] ones_b;
  logic [7:0] zeros_b;

  // Every pattern is a solid word, so each word is reduced to all ones and
  // all zeros first and the expected value only selects between them: it then
  // drives ten selects instead of 384 comparators.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      ones_a[i]  = &pa_rdata[i];
      zeros_a[i] = ~|pa_rdata[i];
      ones_b[i]  = &pb_rdata[i];
      zeros_b[i] = ~|pb_rdata[i];
    end
    ones_a[8]  = &rdata_v;
    zeros_a[8] = ~|rdata_v;
    ones_a[9]  = &rdata_h;
    zeros_a[9] = ~|rdata_h;
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      mismatch[i] = (check_a[2] & ~(expect_a[2] ? ones_a[i] : zeros_a[i]))
                  | (check_b[2] & ~(expect_b[2] ? ones_b[i] : zeros_b[i]));
    end
    mismatch[8] = check_coef[2] & ~(expect_a[2] ? ones_a[8] : zeros_a[8]);
    mismatch[9] = check_coef[2] & ~(expect_a[2] ? ones_a[9] : zeros_a[9]);
  end

  // The compare is registered on its own, because the read data crosses the
  // core from the SRAMs. The last compare still lands before done is set.
  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_mismatch <= '0;
    end else begin
      stage3_mismatch <= mismatch;
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_map <= '0;
    end else if (state == IDLE && start) begin
      fail_map <= '0;
    end else begin
      fail_map <= fail_map | stage3_mismatch;
    end
  end

  assign fail = |fail_map;

endmodule
