// Bank read crossbar

module sde_xbar
  import sde_pkg::*;
#(
  localparam int PIPE_ANGLES = ANGLES / PIPES_PER_SLICE,
  localparam int ANGLE_BITS = $clog2(PIPE_ANGLES),
  localparam int SET_BITS = $clog2(SETS),
  localparam int BANK_BITS = $clog2(BANKS_PER_SET)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [SETS-1:0][BANKS_PER_SET-1:0][31:0] bank_data,
  input  logic                                  read_valid,
  input  logic [SET_BITS-1:0]                   read_set,
  input  logic [1:0]                            read_pixel,
  input  logic [ANGLE_BITS-1:0]                 read_angle,
  input  logic [WINDOW_BITS-1:0]                read_window,
  input  logic [SETS-1:0][REGION_BITS-1:0]      set_region,
  input  logic [SETS-1:0]                       set_gen,
  output logic                                  pipe_valid,
  output logic [5:0]                            pipe_sample,
  output logic [WINDOW_BITS-1:0]                pipe_window,
  output logic [1:0]                            pipe_pixel,
  output logic [REGION_BITS-1:0]                pipe_region,
  output logic                                  pipe_gen,
  output logic [PIPES_PER_SLICE-1:0][1:0]       pipe_angle,
  output logic [PIPES_PER_SLICE-1:0][31:0]      pipe_data
);

  // Stage 1 lines up with the bank registers, stage 2 with the macro output
  logic                   valid_1;
  logic                   valid_2;
  logic [SET_BITS-1:0]    set_1;
  logic [SET_BITS-1:0]    set_2;
  logic [1:0]             pixel_1;
  logic [1:0]             pixel_2;
  logic [ANGLE_BITS-1:0]  angle_1;
  logic [ANGLE_BITS-1:0]  angle_2;
  logic [WINDOW_BITS-1:0] window_1;
  logic [WINDOW_BITS-1:0] window_2;
  logic [ANGLE_BITS-1:0]  angle_3;

  // Delay the valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      pipe_valid <= 1'b0;
    end else begin
      valid_1 <= read_valid;
      valid_2 <= valid_1;
      pipe_valid <= valid_2;
    end
  end

  // Delay the tags
  always_ff @(posedge clk) begin
    set_1 <= read_set;
    set_2 <= set_1;
    pixel_1 <= read_pixel;
    pixel_2 <= pixel_1;
    angle_1 <= read_angle;
    angle_2 <= angle_1;
    window_1 <= read_window;
    window_2 <= window_1;
  end

  // Run a second sample counter three cycles behind the sequencer's
  // (address register, macro, output register). Both count from reset
  // without a break, so the offset never changes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_sample <= 6'(-3);
    end else begin
      pipe_sample <= pipe_sample + 1'b1;
    end
  end

  // Register the tags for the pipes
  always_ff @(posedge clk) begin
    pipe_window <= window_2;
    pipe_pixel <= pixel_2;
    angle_3 <= angle_2;
    pipe_region <= set_region[set_2];
    pipe_gen <= set_gen[set_2];
  end

  // Select each pipe's bank
  for (genvar pipe = 0; pipe < PIPES_PER_SLICE; pipe++) begin : g_pipe
    logic [BANK_BITS-1:0] bank;

    assign bank = BANK_BITS'(pixel_2 * ANGLES + pipe * PIPE_ANGLES + angle_2);

    always_ff @(posedge clk) begin
      pipe_data[pipe] <= bank_data[set_2][bank];
    end

    assign pipe_angle[pipe] = 2'(pipe * PIPE_ANGLES) | 2'(angle_3);
  end

endmodule
