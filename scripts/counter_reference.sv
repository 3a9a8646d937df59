// Reference of bw_counter for scripts/counter_equiv.sh: the saturating 32-bit add written as one sum
module bw_counter_reference #(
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
