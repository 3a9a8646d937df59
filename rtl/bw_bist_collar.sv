// The collar connects one macro to the BIST bus that bw_mbist shares between all memories, and lets the test make one
// access per cycle with the three-stage pipeline of "Full-Speed Test Design Based on Memory Built-in Self-test",
// section 3. Stage 1 registers the request onto the macro's BIST pins, stage 2 is the read register at the macro
// output (functional reads use it too), and stage 3 compares the read data with the expected data, which travels
// beside the read, and sets a sticky fail bit. Requests above the macro's address range are dropped.
module bw_bist_collar #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    clk,
  input  logic                    resetn,
  input  logic                    test_enable,

  // functional read and macro output
  input  logic                    functional_read,
  input  logic [WIDTH-1:0]        memory_data,
  output logic [WIDTH-1:0]        read_data,

  // BIST bus
  input  logic                    bist_mode,
  input  logic                    bist_valid,
  input  logic                    bist_write,
  input  logic [8:0]              bist_address,
  input  logic                    bist_value,
  input  logic                    bist_checker,
  input  logic                    bist_invert,
  input  logic                    bist_clear,
  output logic                    bist_fail,

  // macro BIST pins
  output logic                    memory_bist_enable,
  output logic                    memory_bist_write,
  output logic                    memory_bist_read,
  output logic [ADDRESS_BITS-1:0] memory_bist_address,
  output logic [WIDTH-1:0]        memory_bist_data
);

  logic             in_range;
  logic             even_value;
  logic             odd_value;
  logic             request_even;
  logic             request_odd;
  logic             capture;
  logic             read_clk;
  logic             check_access;
  logic             check_read;
  logic             expect_access_even;
  logic             expect_access_odd;
  logic             expect_read_even;
  logic             expect_read_odd;
  logic [WIDTH-1:0] expected;
  logic             mismatch;

  // stage 1, request register
  assign in_range = int'(bist_address) < 2 ** ADDRESS_BITS;
  assign even_value = bist_value ^ (bist_checker & bist_address[0]);
  assign odd_value = bist_value ^ (bist_checker & ~bist_address[0]);

  always_ff @(posedge clk) begin
    if (!resetn) begin
      memory_bist_write <= 1'b0;
      memory_bist_read <= 1'b0;
    end else begin
      memory_bist_write <= bist_valid & in_range & bist_write;
      memory_bist_read <= bist_valid & in_range & ~bist_write;
    end
  end

  // The enable has no reset. An rst_n in mid-run then drops the access pins one cycle before A_BIST_EN, which gives
  // the macro the idle cycle it needs around every change of A_BIST_EN.
  always_ff @(posedge clk) begin
    memory_bist_enable <= bist_mode;
    memory_bist_address <= bist_address[ADDRESS_BITS-1:0];
    request_even <= even_value;
    request_odd <= odd_value;
  end

  assign memory_bist_data = {(WIDTH / 2){request_odd, request_even}};

  // stage 2, read register
  always_ff @(posedge clk) begin
    if (!resetn) begin
      capture <= 1'b0;
    end else begin
      capture <= functional_read | memory_bist_read;
    end
  end

  bw_clock_gate u_read_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= memory_data;
  end

  // expected data beside the read
  always_ff @(posedge clk) begin
    if (!resetn) begin
      check_access <= 1'b0;
      check_read <= 1'b0;
    end else begin
      check_access <= memory_bist_read;
      check_read <= check_access;
    end
  end

  always_ff @(posedge clk) begin
    expect_access_even <= request_even;
    expect_access_odd <= request_odd;
    expect_read_even <= expect_access_even;
    expect_read_odd <= expect_access_odd;
  end

  // stage 3, compare register
  assign expected = {(WIDTH / 2){expect_read_odd ^ bist_invert, expect_read_even ^ bist_invert}};
  assign mismatch = |(read_data ^ expected);

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_read && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
