// Saturating 32-bit event counter with a clear
module bw_counter #(
  parameter int AMOUNT_BITS = 1
) (
  input  logic                   clk,
  input  logic                   resetn,
  input  logic                   clear,
  input  logic [AMOUNT_BITS-1:0] amount,
  output logic [31:0]            count
);

  logic [32:0] sum;

  assign sum = {1'b0, count} + {{(33 - AMOUNT_BITS){1'b0}}, amount};

  // A clear in the cycle of an event wins, so the counter reads 0 afterwards.
  always_ff @(posedge clk) begin
    if (!resetn || clear) begin
      count <= 32'd0;
    end else if (sum[32]) begin
      count <= 32'hFFFF_FFFF;
    end else begin
      count <= sum[31:0];
    end
  end

endmodule
