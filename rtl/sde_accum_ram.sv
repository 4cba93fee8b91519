// Accumulator register file

module sde_accum_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [47:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [47:0] write_data
);

  // Only the lower 48 bits of a word are written and read
  localparam logic [63:0] WRITE_MASK = {16'h0000, {48{1'b1}}};

  logic [15:0] unused_read_data;

  fakeregfile_64x64 u_regfile (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out ({unused_read_data, read_data}),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({16'h0000, write_data}),
    .wmask_in  (WRITE_MASK)
  );

endmodule
