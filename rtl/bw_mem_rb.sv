// Run buffer memory, 512 words of 64 bits, with its BIST collar
module bw_mem_rb (
  input  logic        clk,
  input  logic        resetn,       // registered rst_n, which a BIST run leaves high
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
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

  logic        functional_read;
  logic [63:0] memory_data;
  logic        memory_bist_enable;
  logic        memory_bist_write;
  logic        memory_bist_read;
  logic        memory_bist_access;
  logic [8:0]  memory_bist_address;
  logic [63:0] memory_bist_data;

  assign functional_read = enable & ~write;
  assign memory_bist_access = memory_bist_write | memory_bist_read;

  bw_bist_collar #(
    .WIDTH(64),
    .ADDRESS_BITS(9)
  ) u_collar (
    .clk(clk),
    .resetn(resetn),
    .test_enable(test_enable),
    .functional_read(functional_read),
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

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(functional_read),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(memory_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(memory_bist_enable),
    .A_BIST_MEN(memory_bist_access),
    .A_BIST_WEN(memory_bist_write),
    .A_BIST_REN(memory_bist_read),
    .A_BIST_ADDR(memory_bist_address),
    .A_BIST_DIN(memory_bist_data),
    .A_BIST_BM({64{1'b1}})
  );

endmodule
