// Saturating 32-bit event counter with a clear
// The sum is formed in blocks, so that no carry runs through all 32 bits in one cycle: the low block adds the amount,
// and each 8-bit block above it selects its count plus one, formed from the count alone, when the low block carries
// out and every block between them is all ones. The carry out of the top block is the carry out of the whole add,
// where the count saturates.
module bw_counter #(
  parameter int AMOUNT_BITS = 1
) (
  input  logic                   clk,
  input  logic                   resetn,
  input  logic                   clear,
  input  logic [AMOUNT_BITS-1:0] amount,
  output logic [31:0]            count
);

  localparam int LowBits = (AMOUNT_BITS > 8) ? 16 : 8;
  localparam int Blocks = (32 - LowBits) / 8;

  logic [LowBits:0]  low_sum;
  logic [Blocks:0]   carry;
  logic [31:0]       sum;

  assign low_sum = {1'b0, count[LowBits-1:0]} + {{(LowBits + 1 - AMOUNT_BITS){1'b0}}, amount};
  assign carry[0] = low_sum[LowBits];
  assign sum[LowBits-1:0] = low_sum[LowBits-1:0];

  for (genvar b = 0; b < Blocks; b++) begin : g_block
    assign sum[LowBits + 8 * b +: 8] = carry[b] ? count[LowBits + 8 * b +: 8] + 8'd1 : count[LowBits + 8 * b +: 8];
    assign carry[b + 1] = carry[b] & (&count[LowBits + 8 * b +: 8]);
  end

  // A clear in the cycle of an event wins, so the counter reads 0 afterwards.
  always_ff @(posedge clk) begin
    if (!resetn || clear) begin
      count <= 32'd0;
    end else if (carry[Blocks]) begin
      count <= 32'hFFFF_FFFF;
    end else begin
      count <= sum;
    end
  end

endmodule
