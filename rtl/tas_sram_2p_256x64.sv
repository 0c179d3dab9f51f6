// 256x64 two-port SRAM built from two 256x32 macros side by side.
module tas_sram_2p_256x64 (
  input  logic clk,
  input  logic write_enable,
  input  logic [7:0] write_address,
  input  logic [63:0] write_data,
  input  logic read_enable,
  input  logic [7:0] read_address,
  output logic [63:0] read_data
);

  tas_sram_2p_256x32 u_low (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data[31:0]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[31:0])
  );

  tas_sram_2p_256x32 u_high (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data[63:32]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[63:32])
  );

endmodule
