// Frame bus driver and checker

module sde_tb_fbus (
  input  logic clk,
  output logic [sde_pkg::FBUS_BITS-1:0] fbus_in,
  input  logic [sde_pkg::FBUS_BITS-1:0] fbus_out,
  output int   checked,
  output int   mismatches
);

  localparam int BITS = sde_pkg::FBUS_BITS;
  localparam int DELAY = 3;
  localparam int CHUNKS = BITS / 16;

  logic [BITS-1:0] history [DELAY];
  int driven;

  initial begin
    fbus_in = '0;
    checked = 0;
    mismatches = 0;
    driven = 0;
    for (int stage = 0; stage < DELAY; stage++)
      history[stage] = '0;
  end

  // Check the word driven DELAY edges ago, then drive a new random word
  always @(negedge clk) begin
    if (driven >= DELAY) begin
      checked++;
      if (fbus_out !== history[DELAY-1]) begin
        mismatches++;
        if (mismatches <= 4)
          $display("[%0d] ERROR fbus_out differs from fbus_in of %0d cycles earlier in %0d bits", driven, DELAY,
                   $countones(fbus_out ^ history[DELAY-1]));
      end
    end

    for (int stage = DELAY - 1; stage > 0; stage--)
      history[stage] = history[stage-1];
    for (int chunk = 0; chunk < CHUNKS; chunk++)
      fbus_in[chunk*16 +: 16] = 16'($urandom);
    history[0] = fbus_in;
    driven++;
  end

endmodule
