// Bank wrapper

module sde_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  logic       access_q;
  logic       write_q;
  logic [7:0] addr_q;
  logic       macro_clk;

  // Register the macro controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= 1'b0;
    end else begin
      access_q <= write_enable | read_enable;
    end
  end

  // Select the access address
  always_ff @(posedge clk) begin
    write_q <= write_enable;
    addr_q <= write_enable ? write_addr : read_addr;
  end

  // Clock the macro only in the cycles in which it is accessed. The macro
  // draws its clock pin's energy at every edge whatever ce_in does, and it
  // holds no state that a reset must clear, so the gate stays shut in reset.
  sde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (access_q),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // Write data comes straight from the loader's data register, one cycle
  // behind its enable, so it lines up with the registered address here.
  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (access_q),
    .we_in   (write_q),
    .addr_in (addr_q),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // Check that fill and read never meet
  assert property (@(posedge clk) disable iff (!rst_n) !(write_enable && read_enable));

endmodule
