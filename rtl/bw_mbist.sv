// bw_mbist runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) on all memories at once,
// first on a solid and then on a checkerboard background, with one access per cycle on a bus that every collar shares.
// A request from the pin or the register waits until the datapath is quiet, then holds the datapath in reset, clears
// the collars and moves the macros onto their BIST ports with idle cycles on either side. The collars' fail bits are
// copied while the run goes on and are held with done until the next request.
module bw_mbist (
  input  logic        clk,
  input  logic        rst_n_q,

  // requests
  input  logic        start_pin,
  input  logic        start_toggle,
  input  logic        invert,
  output logic        request,
  input  logic        quiet,
  output logic        bist_active,

  // BIST bus
  output logic        bist_mode,
  output logic        bist_valid,
  output logic        bist_write,
  output logic [8:0]  bist_address,
  output logic        bist_value,
  output logic        bist_checker,
  output logic        bist_invert,
  output logic        bist_clear,
  input  logic [bw_pkg::MEMORIES-1:0] fail,

  // status
  output logic        busy,
  output logic        done,
  output logic        failed,
  output logic [bw_pkg::MEMORIES-1:0] fail_bits
);

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    FLUSH,
    SWITCH_ON,
    MARCH,
    DRAIN,
    SWITCH_OFF
  } state_t;

  state_t     state;
  logic       pin_seen;
  logic       toggle_seen;
  logic       reset_released;
  logic       start;
  logic       take;
  logic [1:0] settle;
  logic       settled;
  logic       background;
  logic [2:0] element;
  logic       operation;
  logic [8:0] address;
  logic       down;
  logic       last_operation;
  logic       last_address;
  logic       last_element;
  logic       last_access;
  logic       read_back;

  // start events
  // The copies follow their inputs without a reset. bw_regs clears the toggle while this domain is in reset, and that
  // change can arrive in the first cycle after rst_n_q rises, so toggle events are ignored in that cycle. A real
  // request never reaches the toggle in that cycle, and the pin's copy follows the pin through the reset, so the pin
  // needs no mask.
  always_ff @(posedge clk) begin
    pin_seen <= start_pin;
    toggle_seen <= start_toggle;
    reset_released <= rst_n_q;
  end

  assign start = (start_pin & ~pin_seen) | ((start_toggle ^ toggle_seen) & reset_released);
  assign take = state == PENDING && quiet;

  // March position
  assign down = element == 3'd3 || element == 3'd4;
  assign last_operation = element == 3'd0 || element == 3'd5 || operation;
  assign last_address = down ? address == 9'd0 : address == 9'd511;
  assign last_element = element == 3'd5;
  assign last_access = last_operation && last_address && last_element && background;

  // Each step around the March lasts four cycles. That covers the datapath's reset, the collar's register in front of
  // A_BIST_EN with an idle cycle either side, and the three collar stages behind the last read.
  assign settled = settle == 2'd3;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      state <= IDLE;
      settle <= 2'd0;
      bist_active <= 1'b0;
      bist_mode <= 1'b0;
      bist_clear <= 1'b0;
      bist_invert <= 1'b0;
      done <= 1'b0;
    end else begin
      bist_clear <= take;
      unique case (state)
        IDLE: begin
          if (start) begin
            state <= PENDING;
            done <= 1'b0;
          end
        end
        PENDING: begin
          if (quiet) begin
            state <= FLUSH;
            bist_active <= 1'b1;
            bist_invert <= invert;
          end
        end
        FLUSH: begin
          settle <= settle + 2'd1;
          if (settled) begin
            state <= SWITCH_ON;
            bist_mode <= 1'b1;
          end
        end
        SWITCH_ON: begin
          settle <= settle + 2'd1;
          if (settled) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (last_access) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          settle <= settle + 2'd1;
          if (settled) begin
            state <= SWITCH_OFF;
            bist_mode <= 1'b0;
          end
        end
        SWITCH_OFF: begin
          settle <= settle + 2'd1;
          if (settled) begin
            state <= IDLE;
            bist_active <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // address, operation, element and background
  always_ff @(posedge clk) begin
    if (!rst_n_q || state != MARCH) begin
      background <= 1'b0;
      element <= 3'd0;
      operation <= 1'b0;
      address <= 9'd0;
    end else if (!last_operation) begin
      operation <= 1'b1;
    end else if (!last_address) begin
      operation <= 1'b0;
      address <= down ? address - 9'd1 : address + 9'd1;
    end else begin
      operation <= 1'b0;
      element <= last_element ? 3'd0 : element + 3'd1;
      address <= element == 3'd2 || element == 3'd3 ? 9'd511 : 9'd0;
      background <= background ^ last_element;
    end
  end

  // bus register
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      bist_valid <= 1'b0;
    end else begin
      bist_valid <= state == MARCH;
    end
  end

  always_ff @(posedge clk) begin
    bist_write <= element == 3'd0 || operation;
    bist_value <= element == 3'd2 || element == 3'd4 ? ~operation : operation;
    bist_address <= address;
    bist_checker <= background;
  end

  // fail bits
  assign read_back = state == SWITCH_ON || state == MARCH || state == DRAIN || state == SWITCH_OFF;

  always_ff @(posedge clk) begin
    if (!rst_n_q || take) begin
      fail_bits <= '0;
    end else if (read_back) begin
      fail_bits <= fail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      failed <= 1'b0;
    end else begin
      failed <= |fail_bits;
    end
  end

  assign request = state == PENDING;
  assign busy = state != IDLE;

endmodule
