// Record FIFO memory, 256 words of 32 bits on two ports, with its BIST collar
module bw_mem_rf (
  input  logic        clk,
  input  logic        resetn,       // registered rst_n, which a BIST run leaves high
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_value,
  input  logic        bist_checker,
  input  logic        bist_invert,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [31:0] memory_data;
  logic        memory_bist_enable;
  logic        memory_bist_write;
  logic        memory_bist_read;
  logic [7:0]  memory_bist_address;
  logic [31:0] memory_bist_data;

  // Addresses 256 to 511 of the shared BIST bus fall outside this macro, so the collar drops them and the FIFO
  // memories wait while the others finish each element.
  bw_bist_collar #(
    .WIDTH(32),
    .ADDRESS_BITS(8)
  ) u_collar (
    .clk(clk),
    .resetn(resetn),
    .test_enable(test_enable),
    .functional_read(read_enable),
    .memory_data(memory_data),
    .read_data(read_data),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .memory_bist_enable(memory_bist_enable),
    .memory_bist_write(memory_bist_write),
    .memory_bist_read(memory_bist_read),
    .memory_bist_address(memory_bist_address),
    .memory_bist_data(memory_bist_data)
  );

  // port A writes, port B reads, in function and in BIST
  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(write_enable),
    .A_WEN(write_enable),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(memory_bist_enable),
    .A_BIST_MEN(memory_bist_write),
    .A_BIST_WEN(memory_bist_write),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(memory_bist_address),
    .A_BIST_DIN(memory_bist_data),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(read_enable),
    .B_ADDR(read_address),
    .B_DIN({32{1'b0}}),
    .B_DLY(1'b1),
    .B_DOUT(memory_data),
    .B_BM({32{1'b0}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(memory_bist_enable),
    .B_BIST_MEN(memory_bist_read),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(memory_bist_read),
    .B_BIST_ADDR(memory_bist_address),
    .B_BIST_DIN({32{1'b0}}),
    .B_BIST_BM({32{1'b0}})
  );

endmodule
